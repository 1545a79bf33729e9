# Known misses of the ECO revision
#
# The base revision's list, tests/cases/known_misses.txt, for the RTL with both ECO patches. The ECO
# bench reads this one, in the same format. With the bank priority of the second ECO, an engine
# whose buffer holds blocks yields its bank to an engine with an empty buffer, so six engines that
# start their first tokens together lose a cycle at more words than in the base revision
# (Malaga-SRR interface, Throughput and latency).
engines.txt: segment 3, core3: word 7 of draw 0's token, block 5 bits [127:0] of tile 1 (bin 0x1f, line 4499) at edge 20 after its request, 2 cycles after word 6 of draw 0's token, block 3 bits [255:128] of tile 1 (bin 0x1f, line 4499)
engines.txt: segment 4, core3: word 7 of draw 0's token, block 5 bits [127:0] of tile 1 (bin 0x00, line 6097) at edge 20 after its request, 2 cycles after word 6 of draw 0's token, block 3 bits [255:128] of tile 1 (bin 0x00, line 6097)
engines.txt: segment 6, core2: word 9 of draw 0's token, block 6 bits [127:0] of tile 1 (bin 0x0a, line 9212) at edge 21 after its request, 2 cycles after word 8 of draw 0's token, block 5 bits [255:128] of tile 1 (bin 0x0a, line 9212)
engines.txt: segment 7, core4: word 9 of draw 0's token, block 6 bits [127:0] of tile 1 (bin 0x20, line 10836) at edge 23 after its request, 2 cycles after word 8 of draw 0's token, block 5 bits [255:128] of tile 1 (bin 0x20, line 10836)
engines.txt: segment 10, core3: word 7 of draw 0's token, block 3 bits [127:0] of tile 4 (bin 0x05, line 16761) at edge 23 after its request, 2 cycles after word 6 of draw 0's token, block 1 bits [255:128] of tile 4 (bin 0x05, line 16761)
engines.txt: segment 14, core2: word 15 of draw 0's token, block 8 bits [127:0] of tile 5 (bin 0x16, line 23724) at edge 28 after its request, 2 cycles after word 14 of draw 0's token, block 7 bits [255:128] of tile 5 (bin 0x16, line 23724)
engines.txt: segment 15, core5: word 7 of draw 0's token, block 3 bits [127:0] of tile 4 (bin 0x2e, line 25358) at edge 21 after its request, 2 cycles after word 6 of draw 0's token, block 1 bits [255:128] of tile 4 (bin 0x2e, line 25358)
engines.txt: segment 16, core4: word 5 of draw 0's token, block 3 bits [127:0] of tile 5 (bin 0x26, line 26985) at edge 17 after its request, 2 cycles after word 4 of draw 0's token, block 1 bits [255:128] of tile 5 (bin 0x26, line 26985)
engines.txt: segment 17, core3: word 7 of draw 0's token, block 5 bits [127:0] of tile 4 (bin 0x1e, line 28621) at edge 20 after its request, 2 cycles after word 6 of draw 0's token, block 3 bits [255:128] of tile 4 (bin 0x1e, line 28621)
engines.txt: segment 27, core1: word 5 of draw 0's token, block 3 bits [127:0] of tile 6 (bin 0x11, line 45637) at edge 17 after its request, 2 cycles after word 4 of draw 0's token, block 1 bits [255:128] of tile 6 (bin 0x11, line 45637)
engines.txt: segment 27, core2: word 7 of draw 0's token, block 3 bits [127:0] of tile 5 (bin 0x22, line 45638) at edge 19 after its request, 2 cycles after word 6 of draw 0's token, block 1 bits [255:128] of tile 5 (bin 0x22, line 45638)
