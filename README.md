# clf: injection-background cluster classifier

`clf` is the logic block of the endcap calorimeter trigger ASIC that marks
injection background. It takes the sector's 16 x 16 crystal map at eight
crystals a cycle, calibrates each crystal from one SRAM bank per lane, finds
local-maximum clusters with a 3 x 3 window, classifies them against a
background table indexed by turns since injection, and sends cluster records
and the frame's clean energy sum to the trigger link. It is built flat in
IHP SG13G2 at 140 MHz with nine 256 x 32 SRAM macros, and again at 150 MHz
as a speed grade (`clf150`) on the same outline, pins and RTL. Revision B, a
dead-crystal mask, follows as an ECO in both grades.

![Routed block](runs/clf_routed_1_4.png)

The picture is the routed layout of revision A at 140 MHz in the Release
1.4 build: banks 0 to 3 along the north edge, banks 7 to 4 along the south
edge, bank 8 on the east edge, crystal stream pins on the west edge, link
pins on the east, and the TopMetal1 supply straps across the die.

## Status

Release 1.4 is signed off. Its build, `make final revb` (8 threads at
140 MHz, 7 at 150 MHz, side by side) and then `make signoff-grade` with
`--record` (6 and 5 threads) in the working build folder at commit
`602f33e`, built all four levels (`clf`, `clf_revb`, `clf150`,
`clf150_revb`) and gave SIGNOFF PASS for each. Every own check of the four
passed, the new GDS antenna check among them, and the views of all four
were written (runs, Release 1.4). The layouts of a clean clone of
`dc1ecc9`, built with the same commands and thread counts into an empty
build folder, are byte-equal to the build's in every final database,
netlist and DEF, and in the GDS once its dates are zeroed (runs, Release
1.4, Repeat from a clean clone). Release 1.3 (commit `7fe1541`) stays
buildable from its commit. `signoff/pending` has no open row.

## Release 1.4

Release 1.4 protects the gates behind the SRAM pins and the block's inputs
from antenna damage that sign-off does not see. A gate counts a driver's or
a diode's diffusion only from the metal layer that joins it, and the
SRAM's LEF gives its own metal on an address pin as up to 72 times the
pin's gate area, over a third of the kit's ratio of 200, before the route
adds any. Sign-off's antenna check, OpenROAD's `check_antennas`, reads only the
SRAM's LEF figures, and the kit's own deck counts a diode on every layer
once any layer joins it.

- Each SRAM input pin has an `sg13g2_antennanp` diode beside it, and each
  gate input on a net driven by an SRAM output or an input port has one
  beside its cell: 1,954 diodes, placed before global routing with every
  other cell locked. The rule is applied again after the hold repair and in
  revision B's ECO, and a stage fails if a pin has no diode within 40 um
  (specification, Macros; `flow/antenna_diodes.tcl`).
- `make check-antenna`, an own check of every level, runs the kit's antenna
  deck on the final GDS with the SRAMs' own layout, edited at run time so
  that a diode counts only from the metal that joins it. All four levels
  give 0 markers. The same check on the 140 MHz GDS with its diodes deleted
  gives 162 markers, 88 of them inside the banks (runs, Antenna diodes
  beside the macros).
- Every input of the abstract with a load now carries the diffusion of its
  diode. In the chip-level trial of the abstract no net broke OpenROAD's
  check and the kit's deck found no marker, where the Release 1.2 abstract
  had given 243.2 on `scan_en` (runs, Chip-level antenna trial of the block
  abstract).

The RTL, the constraints and the flow up to the clock tree are those of
Release 1.3; the diodes enter at global routing. Revision B's ECO ran on the
new databases with the diode rule added, which added no diode.

| figure | 140 MHz, A | 150 MHz, A | 140 MHz, B | 150 MHz, B |
|---|---|---|---|---|
| setup, slow corner | +0.164 ns | +0.009 ns | +0.164 ns | +0.009 ns |
| hold inside the block, fast corner | +0.041 ns | +0.042 ns | +0.041 ns | +0.042 ns |
| hold at the bank inputs, fast and slow corner | +0.085, +0.258 ns | +0.068, +0.268 ns | +0.085, +0.260 ns | +0.068, +0.268 ns |
| clock-pin slew, typical corner | 108.4 ps | 124.2 ps | 108.4 ps | 124.3 ps |
| clock insertion, slow corner | 2.411 ns | 2.500 ns | 2.411 ns | 2.499 ns |
| spread between registers, slow corner | 0.519 ns | 0.594 ns | 0.517 ns | 0.594 ns |
| idle over full-load cell power | 13.71% | 13.79% | 13.75% | 13.83% |
| full-load power | 34.3 mW | 36.7 mW | 34.2 mW | 36.6 mW |
| placed standard cells | 55,138 | 55,135 | 55,176 | 55,174 |
| antenna markers, GDS check | 0 | 0 | 0 | 0 |
| cells added or moved by the ECO | | | 38 and 0 | 39 and 0 |

The alignment window of the two clock pins at 140 MHz is 155 ps late and
169 ps early (integration notes, Clocks), against 166 and 159 ps in Release
1.3. These stay open or weak:

- Setup at 150 MHz is met with little margin: +0.009 ns, against +0.023 ns
  in Release 1.3. The worst path is the cluster energy sum, from
  `cluster.center_energy[210]` to `cluster.sum_energy[96]`: 5.72 ns from
  the launching register's clock pin to the capturing register's data
  pin, whose clock arrives 0.45 ns before the launching one's (Release 1.4
  build, sign-off setup report). At 140 MHz setup is +0.164 ns, against
  +0.003 ns in Release 1.3, where the enable of the clustering core's region
  gate copies was worst; that path now has +0.172 ns. Neither change was
  sought: the flow up to the clock tree is unchanged, no net of either
  path carries a diode, and the routes and repairs from global routing on
  differ. No fix of either path was tried.
- Sign-off's antenna check reads the SRAM's LEF figures and not its layout,
  and it counts a diode on every layer. `make check-antenna` stands in for
  the GDS with the SRAMs' own metal, on its own copy of the kit's deck
  (runs, Antenna diodes beside the macros). In a trial of the rule on the
  clock tree database, 73 of the 1,954 diodes lay 20 to 40 um from their
  pins, and the farthest in the build lies 38.9 um from its pin. The check
  shows that the router joined them low enough in this build; a new route
  needs the check again.
- The bench has no metastability model, so the edges that the Interface
  document gives for a late synchronizer are proved on the RTL with a
  synchronizer model instead, not simulated (runs, Reset edges proof,
  DR-24).
- An `aresetn` pulse shorter than its minimum can clear a response that the
  slave still waits to hand over, and that channel then stays busy until
  the next reset. The Interface document requires `aresetn` free of
  glitches (DR-26).
- Sign-off takes the direct clear of the response flops by `aresetn` on its
  written reason (crossing scheme `other`) and does not check it. An own
  proof on the RTL checks the reason at the interface's minimum pulse
  (runs, AXI reset release proof, `make formal-resets`); it models no
  late resolution of the synchronizer.
- In test mode both resets bypass their synchronizers and the link reset
  exchange, so `rst_n` alone resets the core while the AXI port is still
  open. The tester changes the resets only with the clocks stopped.
- OpenROAD's antenna check at a chip top reads the abstract's gate and
  diffusion areas but not its partial metal areas, so the chip must run the
  kit's antenna deck (runs, Chip-level antenna trial of the block abstract;
  integration notes, Views). The abstract gives each gate area on the pin's
  own layer and the whole net's metal on each layer. It gives each input
  with a load the diffusion of its diode, which such a check counts from
  the pin's layer, although the block's route may join the diode higher;
  the chip-level trial found no such net (runs, Chip-level antenna trial of
  the block abstract).
- The technology LEF, cell LEF and cell GDS stay the platform's. The block's
  DEF names the platform's via rule and can be read only with the
  platform's technology LEF (runs, Standard-cell views of the platform and
  the kit).
- Five mutants survive at the default draw (5, 22, 23, 92 and 97). The bank
  enable check catches 22 and 92, and the others are redundant or flushed
  within the core reset (runs, Surviving mutants). `make survivor-compare`
  runs each survivor beside the unchanged design over the 12 bench runs,
  from all-zero and all-one starts, and no output port differed.
- At N = 4 the seed queue's drop rules and the frame-end term of its bypass
  are never used, which a proof on the RTL shows for every input stream
  (runs, Seed queue proof, `make formal`). The proof's harnesses join the
  units as `clf` does, which was checked by reading only, and it covers
  neither scan shift nor the netlists.
- Scan shift needs `aclk` equal to `clk`, so the chip must bypass its
  divider in shift.
- The ECO's fallback for a full clock leaf was never exercised.

## Earlier releases

Release 1.3 (commit `7fe1541`, repeated from a clean clone of `31ad078`)
mended two faults of the AXI port around a reset: `aresetn` clears
`s_axi_bvalid` and `s_axi_rvalid` as soon as it falls, and a core reset acts
only once the AXI side has dropped its readies. It also timed `scan_en` at
sign-off in `shift`. Its setup was +0.003 ns at 140 MHz and +0.023 ns at
150 MHz (runs, Release 1.3). Release 1.2 (clean clone of `a5d1911`) added the 150 MHz grade and rebuilt
the 140 MHz levels, with setup of +0.139 ns at 140 MHz and +0.080 ns at
150 MHz (runs, Release 1.2). Release 1.1 (clean clone of `fa75840`) moved
every step to the kit's standard-cell Liberty, repaired slew and hold on the
extracted wires after routing and narrowed the spread between registers
(runs, Release 1.1). Release 1.0 (clean clone of `d1c481e`) was signed off
with the platform's copy of the Liberty (runs, Release 1.0). Each stays
buildable from its commit.

## RTL freeze

The RTL of revision A was frozen at commit `0df7287` and changed at
`7fe1541` for the AXI port's reset faults. Later changes to `rtl/` need a
reason from a report, a review or a failing test. Revision B changes
the RTL only through the patch in `eco/`, applied to a copy.

| figure at freeze | value |
|---|---|
| standard cells after scan insertion | 704,690 um2 (floorplan database) |
| macros, nine banks | 445,396 um2 |
| core | 1877.28 x 1232.28 um, 2,313,335 um2, ratio 1.52 |
| die | 1886.88 x 1247.40 um, 2,353,694 um2, ratio 1.51 |
| utilization at the floorplan | 49.7% |

The die area is held by a goal in the locked limits of each revision
(`signoff/clf.limits.toml` and `signoff/clf_revb.limits.toml`), which also
hold the block's 1.5% share of the static IR drop.

## Targets

Figures come from the Release 1.4 build (see `runs/`). Timing is from
sign-off with extracted parasitics, 5% derates and the specification's
uncertainty.

### Revision A

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup, slow corner | 7.142 ns, slack >= 0 | +0.164 ns | sign-off |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.041 ns fast, +0.092 ns slow; bank inputs +0.085 ns fast, +0.258 ns slow | sign-off, `make timing-report` for the banks |
| AXI clock | 14.284 ns, synchronous with `clk` | met in every mode and corner | sign-off |
| uncertainty, port budgets, derates, modes | as locked | sdc, constrained, exceptions and clocks pass in `func` and `shift`, with `scan_en` timed in `shift`; port skew 0.281 ns | sign-off |
| full scan, 8 chains | 8 chains | 8 chains of 831 or 832 flops, one lockup latch; shift simulation passes | sign-off, `scripts/scan_shift.sh` |
| clock gating throughout | region and register gates | 26 region gates in RTL and fine gates from synthesis, both cloned in the tree | Release 1.1 run |
| outline | about 1.5:1, 50% | 1.52, 49.7% at the floorplan, 53.8% placed, 58.6% routed | sign-off, `scripts/utilization.tcl` |
| pins by side, layers, macro orientation | as required | passes | `make check-floorplan` |
| static IR drop | 3% per rail, block share 1.5% | 0.059% (0.71 mV) with feeds at the chip's strap crossings | sign-off |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes) | sign-off |
| clock insertion delay | 2.7 ns | 2.411 ns slow; clock-pin slew 108.4 ps against 135 ps (limit 150 ps) at the typical corner; 0.519 ns between registers | `scripts/clock_insertion.sh`, sign-off |
| idle power | 15% of full load | 13.71% (4.49 mW over 32.77 mW) | `scripts/idle_power.sh` |
| full-load power | | 34.3 mW over the workload stream | sign-off |
| latency | 15 cycles | 13 | bench workload |
| frame interval | 32 cycles | 32 | bench workload |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

### Revision B

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.164 ns | sign-off |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.041 ns fast, +0.092 ns slow; bank inputs +0.085 ns fast, +0.260 ns slow | sign-off, `make timing-report VARIANT=revb` for the banks |
| frozen clock tree, macros, pins | unchanged | frozen check passes, 8 new clock sinks allowed | sign-off |
| cells added or moved | 400 | 38 added, 0 moved, 78 nets routed again | sign-off `eco_cells`, ECO log |
| new flops on existing leaves and chains | as required | 8 flops on the window flags' leaves, chains of 831 to 835 | ECO log, `scripts/scan_shift.sh` |
| equivalence with the revision B RTL | | passes | sign-off |
| clock insertion delay | 2.7 ns | 2.411 ns slow | `scripts/clock_insertion.sh` |
| idle power | 15% of full load | 13.75% (4.50 mW over 32.69 mW) | `scripts/idle_power.sh` |
| full-load power | | 34.2 mW | sign-off |
| DRC, LVS, static IR drop | clean, clean, 1.5% | clean, clean, 0.059% | sign-off |
| latency, frame interval | 15, 32 cycles | 13, 32 | bench workload |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

### 150 MHz grade, revision A (`clf150`)

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup, slow corner | 6.666 ns, slack >= 0 | +0.009 ns | sign-off |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.042 ns fast, +0.094 ns slow; bank inputs +0.068 ns fast, +0.268 ns slow | sign-off, `make timing-report GRADE=150` for the banks |
| AXI clock | 13.332 ns, synchronous with `clk` | met in every mode and corner | sign-off |
| uncertainty, port budgets, derates, modes | as at 140 MHz | sdc, constrained, exceptions and clocks pass in `func` and `shift`; port skew 0.346 ns | sign-off |
| full scan, 8 chains | 8 chains | 6,652 flops on 8 chains; shift simulation passes | sign-off, `scripts/scan_shift.sh` |
| outline, pins, layers, supply straps | equal to `clf` | abstract equal to `clf`'s in size, pins, layers and shapes | `make check-dropin` |
| static IR drop | block share 1.5% | 0.066% | sign-off |
| DRC, LVS | clean | clean | sign-off |
| clock insertion delay | 2.7 ns | 2.500 ns slow; clock-pin slew 124.2 ps against 135 ps (limit 150 ps) at the typical corner; 0.594 ns between registers | `scripts/clock_insertion.sh`, sign-off |
| idle power | 15% of full load | 13.79% (4.84 mW over 35.11 mW) | `scripts/idle_power.sh` |
| latency, frame interval | 15, 32 cycles | 13, 32 | bench workload at 6.666 ns |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

### 150 MHz grade, revision B (`clf150_revb`)

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.009 ns | sign-off |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.042 ns fast, +0.099 ns slow; bank inputs +0.068 ns fast, +0.268 ns slow | sign-off, `make timing-report GRADE=150 VARIANT=revb` for the banks |
| frozen clock tree, macros, pins | unchanged | frozen check passes, 8 new clock sinks allowed | sign-off |
| cells added or moved | 400 | 39 added, 0 moved, 79 nets routed again | sign-off `eco_cells`, ECO log |
| clock insertion delay | 2.7 ns | 2.499 ns slow; clock-pin slew 124.3 ps | `scripts/clock_insertion.sh`, sign-off |
| idle power | 15% of full load | 13.83% (4.84 mW over 35.01 mW) | `scripts/idle_power.sh` |
| DRC, LVS, static IR drop | clean, clean, 1.5% | clean, clean, 0.066% | sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | sign-off |

## Tools

The project needs these tools as installed on the build machine:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. The project neither wraps nor repeats its checks.
- OpenROAD-flow-scripts with OpenROAD and the `ihp-sg13g2` platform
  (`$FLOW_HOME`), and the IHP SG13G2 kit with its SRAM macros (`$PDK_ROOT`).
- Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and GNU patch.
- SymbiYosys with yosys-abc and Yices, for `make formal` and `make formal-resets`.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `clf` |
| `model/` | the reference model used by the bench, and the seed-count search |
| `tb/` | the self-checking testbench (twelve runs), and the bank enable check and survivor port comparison built around it |
| `eco/` | revision B's changes to the RTL and the bench, as patches |
| `designs/` | the design descriptions of revision B and of the 150 MHz grade's two levels |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's copy, and the 150 MHz grade's period |
| `flow/` | the flow's settings and Tcl hooks (floorplan, macros, pins, grid, scan, clock, revision B's ECO), and the 150 MHz grade's settings |
| `scripts/` | the project's own checks and the CI script |
| `tests/cases/` | bad inputs that each own check must fail on |
| `tests/survivors/` | the surviving mutants' changes, as patches of `rtl/` |
| `formal/` | proofs on the RTL: the seed queue at N = 4, the release of `aresetn` at the AXI response flops, and the reset edges with late synchronizers |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Use

    make                 # both revisions to GDS, the views, reports and picture
    make GRADE=150       # the same for the 150 MHz grade
    make signoff         # all four levels, both grades side by side (8 and 7 threads), each revision
                         # with signoff run, the own checks and the hand-off views, then check-dropin
    make signoff-grade GRADE=150 NUM_CORES=7 # one grade's two levels
    make revb            # revision B: the ECO on revision A's routed database
    make ci-flow         # through global placement, with the flow's checks
    make check-floorplan # floorplan and scan targets on the placed design
    make check-banks     # bank enables of the RTL over every bench run
    make survivor-compare # each surviving mutant against the unchanged design at every port
    make check-antenna   # the kit's antenna rules on the final GDS, a diode counted only from the metal joining it
    make check-cases     # each own check on its bad input
    make check-dropin    # the 150 MHz grade's abstracts against the 140 MHz grade's, after both sign-off runs
    make endpoint-classes GRADE=150 # failing setup endpoints by class, with sign-off's constraints
    make liberty-cross-check # the final layout timed with the platform's older Liberty, after sign-off
    make formal          # the proofs on the RTL (SymbiYosys), the seed queue's included
    make formal-resets   # reset proofs: aresetn's release at the AXI response flops, reset edges with late synchronizers (seconds)
    make antenna-trial   # the abstract in a small chip top: OpenROAD's antenna check and the kit's deck
    scripts/ci.sh        # the test command that CI runs

Build results go to `build/`, which is not committed. `make signoff` writes
the hand-off views of revision A to `build/views` and of revision B to
`build/views/revb`, and those of the 150 MHz grade to `build/views_clf150`
and `build/views_clf150/revb` (integration notes, Views).
