# Known misses of the ECO revision
#
# The base revision's list, tests/cases/known_misses.txt, for the RTL with both ECO patches. The ECO
# bench reads this one, in the same format.
engines.txt: segment 38, core1: word 45 of draw 45's token, block 22 bits [127:0] of tile 4 (bin 0x32, line 80471) at edge 190 after its request, 2 cycles after word 44 of draw 45's token, block 21 bits [255:128] of tile 4 (bin 0x32, line 80471)
engines.txt: segment 38, core1: word 45 of draw 81's token, block 22 bits [127:0] of tile 6 (bin 0x52, line 80483) at edge 179 after its request, 2 cycles after word 44 of draw 81's token, block 21 bits [255:128] of tile 6 (bin 0x52, line 80483)
