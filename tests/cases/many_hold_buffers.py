#!/usr/bin/env python3
# Routed DEF with a given count of hold buffers, and of clock tree buffers

import sys

# Write COUNT hold buffers in series ahead of one scan flop's SI pin, and CLOCK clock tree
# buffers in series ahead of its clock pin (none when not given)
count = int(sys.argv[1])
out = sys.argv[2]
clock = int(sys.argv[3]) if len(sys.argv) > 3 else 0
with open(out, 'w') as handle:
    handle.write('VERSION 5.8 ;\nDESIGN hold_case ;\nUNITS DISTANCE MICRONS 1000 ;\n')
    handle.write(f'COMPONENTS {count + clock + 2} ;\n')
    handle.write('- source SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n')
    handle.write('- sink SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n')
    for index in range(count):
        handle.write(f'- hold{index} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n')
    for index in range(clock):
        handle.write(f'- clkbuf_{index}_clk BUFx12f_ASAP7_75t_L + PLACED ( 0 0 ) N ;\n')
    handle.write('END COMPONENTS\n')
    handle.write(f'NETS {count + clock + 1 + (1 if clock else 0)} ;\n')
    previous = ('source', 'QN')
    for index in range(count):
        handle.write(f'- link{index} ( {previous[0]} {previous[1]} ) ( hold{index} A ) ;\n')
        previous = (f'hold{index}', 'Y')
    handle.write(f'- link{count} ( {previous[0]} {previous[1]} ) ( sink SI ) ;\n')
    if clock:
        previous = ('PIN', 'clk')
        for index in range(clock):
            handle.write(f'- clknet{index} ( {previous[0]} {previous[1]} ) ( clkbuf_{index}_clk A ) ;\n')
            previous = (f'clkbuf_{index}_clk', 'Y')
        handle.write(f'- clknet{clock} ( {previous[0]} {previous[1]} ) ( sink CLK ) ;\n')
    handle.write('END NETS\nEND DESIGN\n')
