#!/usr/bin/env python3
# Malaga-SRR reference model self-test

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from srr_model import Dictionary, ModelError, SrrModel, bank_of, bucket_of

X = 0x0123456789ABCDEF_FEDCBA9876543210_0F1E2D3C4B5A6978_8796A5B4C3D2E1F0
Y = 0xAAAAAAAA_BBBBBBBB_CCCCCCCC_DDDDDDDD_EEEEEEEE_FFFFFFFF_11111111_22222222


def same(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual!r}, expected {expected!r}")


# Stimulus helpers

def send(model, words):
    status = []
    for position, word in enumerate(words):
        status += model.command(word, position == len(words) - 1)
    return [word for _, word in status]


def config(model, config_id, width, height, base_version, restart=0):
    return send(model, [0x01, config_id, width | height << 8, base_version, restart])


def write(block, data, mask=0xFF):
    return [0x03, block, mask, data & ((1 << 128) - 1), data >> 128]


def draw(x_min, y_min, x_max, y_max):
    return [0x04, x_min | y_min << 8 | x_max << 16 | y_max << 24]


def run_pass(model, pass_id, config_id, *records):
    words = [0x02, pass_id, config_id]
    for record in records:
        words += record
    return send(model, words)


def tokens(words):
    """Split core-link words into (draw, mask, length) tokens."""
    found = []
    position = 0
    while position < len(words):
        if words[position][1] == 0x20:
            mask = words[position + 2][1]
            length = 3 + 2 * bin(mask).count("1")
            found.append((words[position + 1][1], mask, length))
            position += length
        else:
            position += 2
    return found


# Checks against figures worked out by hand

def check_bucket():
    same(bucket_of(0), 0, "bucket of zero")
    same(bucket_of(0x3FF), 0x3FF, "bucket of field 0 only")
    same(bucket_of(1 << 10 | 1), 0, "two equal fields cancel")
    same(bucket_of(0x3F << 250), 0x3F, "six-bit top field")
    same(bucket_of((1 << 256) - 1), 0x3C0, "all ones: 25 fields of 0x3FF and 0x3F")
    same(bucket_of(0x155 << 120 | 0x0AA << 30), 0x1FF, "fields 12 and 3")


def check_bank():
    same([bank_of(version) for version in (0, 1, 4, 5, 7, 8, 0x3FF, 0x2C3)], [0, 1, 1, 0, 2, 2, 3, 2], "banks")
    for start in range(0, 1024, 4):
        same(sorted(bank_of(start + step) for step in range(4)), [0, 1, 2, 3], f"banks of versions {start} to {start + 3}")


def check_token_size():
    model = SrrModel()
    config(model, 0, 2, 1, 0)
    status = run_pass(model, 7, 0,
                      write(1, X), write(2, Y), write(3, X ^ Y), draw(0, 0, 0, 0),
                      write(4, Y ^ 1), write(9, X ^ 1), draw(0, 0, 1, 0))
    same(status[2:5], [2, 3, 6], "draws, links, versions")
    same(status[5], 28, "hits: 29 zero blocks share version 0, then the second draw misses twice")

    first = model.tile_request(0, 0x00)
    same([(draw_number, length) for draw_number, _, length in tokens(first)], [(0, 67), (1, 7)], "engine 0 tokens")
    same(tokens(first)[1][1], 1 << 4 | 1 << 9, "changed mask of draw 1")
    same(len(first), 67 + 7 + 2, "engine 0 words")
    same(first[-1], (True, 0x00), "tile end carries tlast and the bin")
    same(len(model.tile_request(1, 0x01)), 67 + 2, "first token of engine 1")
    same(len(model.tile_request(0, 0x01)), 3 + 2, "repeat on engine 0 sends no block")
    same(model.tile_request(2, 0x12), [(False, 0x21), (True, 0x12)], "out-of-grid bin")


def check_header_exchange():
    model = SrrModel()
    config(model, 0, 1, 1, 0)
    run_pass(model, 1, 0, write(4, X), draw(0, 0, 0, 0), write(5, Y))
    state = model.state
    slot = state.current[4]
    same((state.dirty[4], state.current_data(4)), (False, X), "block 4 clean after its draw")
    same(state.dirty[5], True, "block 5 dirty after a late write")
    slot_5 = state.current[5]

    for word in (0x02, 2, 0):
        model.command(word, False)
    same(state.current[4], 1 - slot, "clean block 4 exchanges its slots")
    same((state.dirty[4], state.pending_data(4)), (True, X), "pending slot of block 4 holds its latest data")
    same(state.current[5], slot_5, "dirty block 5 keeps its slots")

    send(model, write(4, Y, 0x01) + draw(0, 0, 0, 0))
    merged = (X & ~0xFFFFFFFF) | (Y & 0xFFFFFFFF)
    words = model.tile_request(0, 0x00)
    same(words[3 + 2 * 4][1] | words[4 + 2 * 4][1] << 128, merged, "block 4 merges word 0 into X")
    same(words[3 + 2 * 5][1] | words[4 + 2 * 5][1] << 128, Y, "block 5 carries its late write")


def check_draw_overflow():
    model = SrrModel()
    config(model, 0, 16, 16, 0)
    records = [draw(5, 0, 4, 0)] * 257 + [write(2, X), draw(0, 0, 0, 0)]
    status = run_pass(model, 3, 0, *records)
    same((status[2], status[3], status[7], status[10]), (256, 0, 1, 1), "draws, links, cause and flags")
    same(model.state.dirty[2], True, "block 2 stays dirty")
    run_pass(model, 4, 0, draw(0, 0, 0, 0))
    same(model.completed[-1].contents[0][2], X, "write after the overflow reaches the next pass")


def check_link_overflow():
    model = SrrModel()
    config(model, 0, 16, 16, 0)
    status = run_pass(model, 5, 0, *([draw(0, 0, 15, 15)] * 8 + [draw(5, 0, 4, 0), draw(0, 0, 0, 0), draw(5, 0, 4, 0)]))
    same((status[2], status[3], status[7]), (9, 2048, 2), "exact fit, an empty draw, then overflow")
    same(len(model.completed[-1].chains[0xFF]), 8, "chain of bin 0xFF")


def check_version_overflow():
    model = SrrModel()
    config(model, 0, 1, 1, 3)
    status = run_pass(model, 6, 0, draw(0, 0, 0, 0),
                      write(0, X), write(1, Y), write(2, X), write(3, Y), draw(0, 0, 0, 0), draw(0, 0, 0, 0))
    same(status[2:8], [1, 1, 2, 31 + 1, 0, 4], "draws, links, versions, hits, free, cause")
    same(model.dictionary.store[1], X, "version 1 holds X")
    same(model.dictionary.next_version, 2, "next stops below base_version")


def check_versions_free():
    model = SrrModel()
    status = run_pass(model, 1, 0, write(0, X), draw(0, 0, 0, 0))
    same((status[6], status[10]), (1023, 2), "no configuration after reset")

    config(model, 0, 1, 1, 40)
    status = run_pass(model, 2, 0, write(1, Y), write(2, Y ^ 2), write(3, Y ^ 3), draw(0, 0, 0, 0))
    same((status[4], status[6]), (5, 34), "five allocations under base 40")

    status = run_pass(model, 3, 1)
    same((status[6], status[10]), (34, 2), "no configuration keeps base 40")

    config(model, 2, 1, 1, 1000, restart=1)
    records = [write(block, X ^ block << 100) for block in range(32)]
    status = run_pass(model, 4, 2, *records, draw(0, 0, 0, 0))
    same((status[4], status[6], model.dictionary.next_version), (32, 991, 8), "restart at 1000 wraps to 8")


def check_bad_input():
    model = SrrModel()
    config(model, 0, 4, 4, 0)
    send(model, [0x01, 0, 1 | 1 << 8])
    same(model.configs[0].width, 4, "cut configuration leaves the table")
    send(model, [0x01, 1, 31 | 20 << 8, 0, 0, 0x55])
    same((model.configs[1].width, model.configs[1].height), (16, 16), "grid taken as 16 and extra words ignored")
    status = run_pass(model, 8, 0, draw(0, 0, 0, 0), [0x09, 0], write(6, X), draw(0, 0, 0, 0))
    same((status[2], status[10]), (1, 4), "unknown kind drops the rest")
    status = run_pass(model, 9, 0, write(6, X)[:3])
    same((status[10], model.state.latest(6)), (4, 0), "cut write is dropped")


def check_reset():
    model = SrrModel()
    config(model, 0, 2, 2, 0)
    run_pass(model, 1, 0, write(0, X), draw(0, 0, 1, 1))
    model.reset()
    try:
        model.tile_request(0, 0)
        raise AssertionError("tile request accepted after reset")
    except ModelError:
        pass
    status = run_pass(model, 2, 0, draw(0, 0, 0, 0))
    same(status[10], 2, "configuration table empty after reset")
    config(model, 0, 2, 2, 0)
    status = run_pass(model, 3, 0, draw(0, 0, 0, 0))
    same((status[4], status[5], model.completed[-1].references[0]), (1, 31, (0,) * 32), "zero blocks in version 0")


# Replay of the generated case files

def check_case_file(path):
    lines = path.read_text().splitlines()
    same(lines[0].startswith("# "), True, f"{path.name} origin comment on the first line")
    model = SrrModel()
    expected = {"S": [], **{engine: [] for engine in range(6)}}
    produced = {"S": [], **{engine: [] for engine in range(6)}}

    for line in lines:
        fields = line.split()
        if not fields or fields[0] in ("#", "W", "F"):
            continue
        if fields[0] == "C":
            produced["S"] += model.command(int(fields[2], 16), fields[1] == "1")
        elif fields[0] == "Q":
            produced[int(fields[1])] += model.tile_request(int(fields[1]), int(fields[2], 16))
        elif fields[0] == "S":
            expected["S"].append((fields[1] == "1", int(fields[2], 16)))
        elif fields[0] == "K":
            expected[int(fields[1])].append((fields[2] == "1", int(fields[3], 16)))
        else:
            raise AssertionError(f"{path.name}: unknown line {line!r}")

    for stream in expected:
        for index, (want, got) in enumerate(zip(expected[stream], produced[stream])):
            same(got, want, f"{path.name} stream {stream} word {index}")
        same(len(produced[stream]), len(expected[stream]), f"{path.name} stream {stream} length")


def check_stale_refusal():
    """The first ECO's rule: versions 0 to 699 allocated and base_version moved to 700 make
    candidate 100 stale, while the same pair after allocation wrapped to 150 leaves it live."""
    for refuse, next_version, hit_wanted in ((True, 700, False), (True, 150, True), (False, 700, True)):
        dictionary = Dictionary(refuse_stale=refuse)
        bucket = bucket_of(X)
        dictionary.store[100] = X
        dictionary.index[bucket] = 100
        dictionary.valid[bucket] = True
        dictionary.next_version = next_version
        version, hit = dictionary.lookup(X, 700)
        same(hit, hit_wanted, f"hit on candidate 100, base 700, next {next_version}, refusal {refuse}")
        same(version, 100 if hit_wanted else next_version, "version taken")


KNOWN_MISSES = "known_misses.txt"


def check_known_misses(path, case_folders=None):
    # Name a case file at the start of every listed finding
    folders = case_folders or [path.parent]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        case_name, _, finding = line.partition(": ")
        assert finding, f"{path.name} line {number}: no case file before the finding"
        assert case_name != KNOWN_MISSES and any((folder / case_name).is_file() for folder in folders), \
            f"{path.name} line {number}: no case file {case_name}"


def main():
    parser = argparse.ArgumentParser(description="Self-test of the Malaga-SRR reference model")
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    checks = [check_bucket, check_bank, check_token_size, check_header_exchange, check_draw_overflow,
              check_link_overflow, check_version_overflow, check_versions_free, check_stale_refusal, check_bad_input,
              check_reset]
    named = [(check.__name__[6:], check) for check in checks]
    for path in sorted(arguments.cases.glob("*.txt")):
        if path.name == KNOWN_MISSES:
            named.append(("known misses", lambda path=path: check_known_misses(path)))
        else:
            named.append((f"case {path.stem}", lambda path=path: check_case_file(path)))

    passed = failed = 0
    for name, check in named:
        try:
            check()
            print(f"ok    {name}")
            passed += 1
        except (AssertionError, ModelError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
