import re
import sys

classifiers, stat = sys.argv[1], sys.argv[2]
counts = {}
areas = {}
for line in open(stat):
    match = re.match(r"\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+)\s*$", line)
    if match:
        counts[match.group(3)] = int(match.group(1))
        areas[match.group(3)] = float(match.group(2))

cells = [name for name in counts if name.startswith("sg13g2_")]
padding = [name for name in cells if re.match(r"sg13g2_(buf_\d+|tiehi|tielo)$", name)]
print(f"N_CLASSIFIERS={classifiers}"
      f" cells={sum(counts[name] for name in cells)}"
      f" without_buffers_ties={sum(counts[name] for name in cells if name not in padding)}"
      f" cell_area_um2={sum(areas[name] for name in cells if name not in padding):.0f}"
      f" flops={sum(counts[name] for name in cells if name.startswith('sg13g2_dfrbp'))}"
      f" clock_gates={counts.get('sg13g2_slgcp_1', 0)}")
