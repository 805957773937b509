import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)_\w+)\s*$", line)
    if match:
        counts[match.group(2)] = int(match.group(1))
if not counts:
    sys.exit(f"no cell counts in {sys.argv[1]}")

macros = sum(count for name, count in counts.items() if name.startswith("RM_"))
buffers = sum(count for name, count in counts.items() if name.startswith("sg13g2_buf_"))
ties = sum(count for name, count in counts.items() if name.startswith("sg13g2_tie"))
flops = sum(count for name, count in counts.items() if re.match(r"sg13g2_s?df", name))
cells = sum(counts.values()) - macros

print(f"# written by flow/synth_count.py from {sys.argv[1]}")
print(f"cells {cells}")
print(f"logic_cells {cells - buffers - ties}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"flops {flops}")
print(f"macros {macros}")
