# Deliberate test fault for the scan flush check: copies the top's chain list
# from stdin to stdout with the 500th flop of the chain from scan_in[5] left out.
import sys

lines = sys.stdin.read().splitlines()
start = lines.index(next(line for line in lines if line.startswith("chain scan_in[5] ")))
fields = lines[start].split()
fields[-1] = str(int(fields[-1]) - 1)
lines[start] = " ".join(fields)
del lines[start + 500]
print("\n".join(lines))
