# Known misses of the ECO revision
#
# The base revision's list, tests/cases/known_misses.txt, for the RTL with both ECO patches. The ECO
# bench reads this one, in the same format.
engines.txt: segment 37, core0: word 41 of draw 78's token, block 19 bits [127:0] of tile 6 (bin 0x50, line 73538) at edge 170 after its request, 2 cycles after word 40 of draw 78's token, block 18 bits [255:128] of tile 6 (bin 0x50, line 73538)
engines.txt: segment 38, core1: word 47 of draw 27's token, block 22 bits [127:0] of tile 3 (bin 0x22, line 80465) at edge 225 after its request, 2 cycles after word 46 of draw 27's token, block 21 bits [255:128] of tile 3 (bin 0x22, line 80465)
engines.txt: segment 38, core5: word 49 of draw 57's token, block 25 bits [127:0] of tile 4 (bin 0x3a, line 80475) at edge 192 after its request, 4 cycles after word 48 of draw 57's token, block 24 bits [255:128] of tile 4 (bin 0x3a, line 80475)
engines.txt: segment 38, core4: word 47 of draw 54's token, block 23 bits [127:0] of tile 4 (bin 0x38, line 80474) at edge 187 after its request, 2 cycles after word 46 of draw 54's token, block 22 bits [255:128] of tile 4 (bin 0x38, line 80474)
engines.txt: segment 38, core5: word 53 of draw 93's token, block 26 bits [127:0] of tile 6 (bin 0x5a, line 80487) at edge 185 after its request, 2 cycles after word 52 of draw 93's token, block 25 bits [255:128] of tile 6 (bin 0x5a, line 80487)
engines.txt: segment 38, core3: word 55 of draw 87's token, block 28 bits [127:0] of tile 6 (bin 0x56, line 80485) at edge 199 after its request, 3 cycles after word 54 of draw 87's token, block 27 bits [255:128] of tile 6 (bin 0x56, line 80485)
engines.txt: segment 38, core5: word 55 of draw 93's token, block 27 bits [127:0] of tile 6 (bin 0x5a, line 80487) at edge 188 after its request, 2 cycles after word 54 of draw 93's token, block 26 bits [255:128] of tile 6 (bin 0x5a, line 80487)
