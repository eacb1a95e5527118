import sys

table_in, table_out = sys.argv[1:3]

# The first two pins of the north edge swapped, and a width with two decimals
lines = open(table_in).read().splitlines()
north = [number for number, line in enumerate(lines) if line.startswith("north ")]
first, second = lines[north[0]].split(), lines[north[1]].split()
if len(north) < 3 or len(first) != 6 or len(second) != 6:
    sys.exit(f"{table_in}: bad case not planted")
first[2], second[2] = second[2], first[2]
for number, words in ((north[0], first), (north[1], second)):
    lines[number] = f"{words[0]:<6} {int(words[1]):5d}  {words[2]:<16} {words[3]:<5} {words[4]:>12} {words[5]:>9}"
lines[north[2]] = lines[north[2]][:-1]
open(table_out, "w").write("\n".join(lines) + "\n")
