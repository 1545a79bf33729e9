# Known misses of the ECO revision
#
# The base revision's list, tests/cases/known_misses.txt, for the RTL with both ECO patches. The ECO
# bench reads this one, in the same format.
