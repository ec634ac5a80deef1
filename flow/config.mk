# design
export DESIGN_NAME = clf
export DESIGN_NICKNAME = clf
export PLATFORM = ihp-sg13g2
export SDC_FILE = constraints/clf_flow.sdc
export CLF_SDC = constraints/clf_flow.sdc

# sram macro
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(SRAM).gds

# corners
# The standard cells are timed with the kit's own Liberty. The platform's
# copy is an older revision with single pin capacitances, and it reads
# hold between clock leaves about 25 ps better. The SRAM has no -40 C
# view, so its -55 C view stands in at the fast corner.
CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# cells
# The platform keeps the clock gates out of use. The design needs
# sg13g2_slgcp_1, so the list is replaced rather than extended.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_DONT_USE = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdf* \
                        sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
export CLOCK_GATE_MIN_FLOPS = 4
export SCAN_ENABLE_PORT = scan_en

include flow/layout.mk
include flow/clock.mk
include flow/route.mk

# speed grade
# The 150 MHz grade keeps every setting above but those in its own file.
ifeq ($(GRADE),150)
include flow/clf150.mk
endif
