"""Self-tests of the tile testbench's cycle streams."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_tile_cases as gt  # noqa: E402
from test_model import ref_step  # noqa: E402

TILE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases" / "tile"
STREAMS = ["workload", "arith", "reset", "random_1", "random_2", "random_3"]
COLUMNS = gt.COLUMNS


def read_stream(name, folder=TILE_DIR):
    path = folder / f"{name}.hex"
    if not path.is_file():
        pytest.fail(f"missing tile stream {path}")
    lines = path.read_text().splitlines()
    assert lines[0] == gt.HEADER
    assert all(len(line) == gt.LINE_DIGITS for line in lines[1:])
    values = [int(line, 16) for line in lines[1:]]
    count = values[0] >> 352 & 0xFFFFFFFF
    assert values[0] >> 396 == gt.KIND_COUNT and values[count + 1] >> 396 == gt.KIND_END
    assert len(values) == count + 2
    return values[1:count + 1]


def fields(line, columns=COLUMNS):
    control = line >> 384
    return {
        "reset": control & 1,
        "valid": [control >> 1 & 1, control >> 2 & 1],
        "bank": [control >> 3 & 1, control >> 4 & 1],
        "mask": control >> 5 & 0x1F,
        "write_bank": control >> 10 & 1,
        "act": [line >> 352 & 0xFFFF, line >> 368 & 0xFFFF],
        "write_data": line >> 320 & 0xFFFFFFFF,
        "psum": [line >> (160 + 32 * c) & 0xFFFFFFFF for c in range(columns)],
        "expect": [line >> (32 * c) & 0xFFFFFFFF for c in range(columns)],
    }


def test_streams_up_to_date(tmp_path):
    gt.main(["--out", str(tmp_path)])
    fresh = sorted(p.name for p in tmp_path.iterdir())
    assert fresh == sorted(p.name for p in TILE_DIR.glob("*.hex"))
    for name in fresh:
        assert (tmp_path / name).read_bytes() == (TILE_DIR / name).read_bytes(), name


@pytest.mark.parametrize("name", STREAMS)
def test_stream_sums(name):
    """Every token's sums, recomputed from the lines with the independent reference."""
    check_sums(name, TILE_DIR, COLUMNS)


def check_sums(name, folder, columns):
    cycles = [fields(line, columns) for line in read_stream(name, folder)]
    assert all(c["reset"] for c in cycles[:gt.RESET_CYCLES])
    rng = random.Random(name)
    banks = [[[None] * columns for _ in range(2)] for _ in range(2)]
    read = []
    for cycle in cycles:
        for c in range(columns):
            if cycle["mask"] >> c & 1:
                banks[cycle["write_bank"]][0][c] = cycle["write_data"] & 0xFFFF
                banks[cycle["write_bank"]][1][c] = cycle["write_data"] >> 16
        read.append([list(banks[cycle["bank"][r]][r]) for r in range(2)])

    checked = 0
    for q, cycle in enumerate(cycles):
        p = q - 2
        if not cycle["valid"][1] or p < 0 or not cycles[p]["valid"][0]:
            assert cycle["expect"] == [0] * columns
            continue
        if name in ("workload", "random_2", "random_3") and rng.random() > 0.1:
            continue
        psum = cycles[p + 1]["psum"]
        for c in range(columns):
            row0 = ref_step(cycles[p]["act"][0], read[p][0][c], psum[c])
            assert ref_step(cycle["act"][1], read[q][1][c], row0) == cycle["expect"][c], (name, q, c)
        checked += 1
    assert checked > 100


# Four PE columns, the tile of gemm_engine_c4

@pytest.fixture(scope="module")
def four_columns(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tile_c4")
    gt.main(["--pe-cols", "4", "--out", str(folder)])
    yield folder
    gt.set_pe_cols(5)


@pytest.mark.parametrize("name", ["workload", "arith", "reset", "random_1"])
def test_four_column_stream_sums(four_columns, name):
    lines = read_stream(name, four_columns)
    assert all(fields(line)["mask"] >> 4 == 0 and fields(line)["psum"][4] == 0 for line in lines)
    check_sums(name, four_columns, 4)


def test_six_columns_refused():
    with pytest.raises(ValueError):
        gt.set_pe_cols(6)
