import re
import sys

lef_in, lef_out, lib_in, lib_out = sys.argv[1:5]

# LEF: scan_out[23] left out, irq turned into an input, VGND given as a signal
lef = open(lef_in).read()
lef, dropped = re.subn(r"  PIN scan_out\[23\]\n.*?  END scan_out\[23\]\n", "", lef, flags=re.S)
lef, turned = re.subn(r"(  PIN irq\n    DIRECTION )OUTPUT", r"\1INPUT", lef)
lef, signal = re.subn(r"(  PIN VGND\n    DIRECTION INOUT ;\n    USE )GROUND", r"\1SIGNAL", lef)
if (dropped, turned, signal) != (1, 1, 1):
    sys.exit(f"{lef_in}: bad case not planted ({dropped}, {turned}, {signal})")
open(lef_out, "w").write(lef)

# Liberty: hrdata[31] left out, VPWR written back as a signal input
lib = open(lib_in).read()
lib, dropped = re.subn(r'    pin\("hrdata\[31\]"\) \{\n.*?\n    \}\n(?=    pin\()', "", lib, flags=re.S)
lib, signal = re.subn(r'pg_pin\("VPWR"\) \{\n      voltage_name : VPWR;\n      pg_type : primary_power;',
                      'pin("VPWR") {\n      direction : input;\n      capacitance : 0.0000;', lib)
if (dropped, signal) != (1, 1):
    sys.exit(f"{lib_in}: bad case not planted ({dropped}, {signal})")
open(lib_out, "w").write(lib)
