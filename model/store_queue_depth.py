"""Worst-case block store queue occupancy of the dictionary.

A draw of LOOKUPS lookups enters a pipeline in which lookup i reads its
candidate's bank in S3 and, if it misses, queues a write two cycles later
in S5. Misses allocate consecutive versions. Each cycle one queued write
whose bank is not being read may leave. The search tries every read bank,
every miss pattern, every choice of the write that leaves and every
starting version, and prints the largest number of writes left waiting.
"""

import sys
from functools import lru_cache

VERSIONS = 1024


def bank(version):
    return (version ^ (version >> 2) ^ (version >> 4) ^ (version >> 6) ^ (version >> 8)) & 3


@lru_cache(maxsize=None)
def worst(remaining, in_s2, in_s3, in_s4, in_s5, queue, version):
    """Largest occupancy from this state; queue is a sorted tuple of banks."""
    best = len(queue)
    in_flight = in_s2 or in_s3 or in_s4 or in_s5
    if remaining == 0 and not in_flight:
        return best

    # A lookup enters while the draw has lookups left; gaps only in flight
    if remaining == 0:
        entries = [0]
    elif in_flight:
        entries = [0, 1]
    else:
        entries = [1]

    for enter in entries:
        for read in ([None, 0, 1, 2, 3] if in_s3 else [None]):
            for miss in ([0, 1] if in_s5 else [0]):
                waiting = list(queue)
                next_version = version
                if miss:
                    waiting.append(bank(version))
                    next_version = (version + 1) % VERSIONS
                choices = sorted({b for b in waiting if b != read})
                for leaving in choices or [None]:
                    left = list(waiting)
                    if leaving is not None:
                        left.remove(leaving)
                    state = tuple(sorted(left))
                    best = max(best, len(state),
                               worst(remaining - enter, enter, in_s2, in_s3, in_s4, state,
                                     next_version))
    return best


def main():
    lookups = int(sys.argv[1]) if len(sys.argv) > 1 else 32
    sys.setrecursionlimit(10000)
    result = 0
    for start in range(VERSIONS):
        result = max(result, worst(lookups, 0, 0, 0, 0, (), start))
        if start % 128 == 127:
            print(f"start versions 0 to {start}: worst so far {result}", flush=True)
    print(f"lookups {lookups}: at most {result} block store writes wait")


if __name__ == "__main__":
    main()
