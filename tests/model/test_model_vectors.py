# Vector file tests

from pathlib import Path

from model.volterra import levels
from model.vectors import COMMAND, cases, generate, read_hex, read_terms

CASES = Path(__file__).resolve().parents[1] / "cases"
TERMS, _ = read_terms()


def codes_of(name):
    words = read_hex(CASES / f"{name}_codes.hex")
    return [(word >> (8 * phase)) & 0xFF for word in words for phase in range(96)]


def test_files_current():
    for name, text in generate(TERMS).items():
        path = CASES / name
        assert path.exists(), f"{name} missing, run {COMMAND}"
        assert path.read_text() == text, f"{name} stale, run {COMMAND}"


def test_file_format():
    widths = {"rows": 48, "kernel": 128, "codes": 192}
    for path in sorted(CASES.glob("*.hex")):
        lines = path.read_text().splitlines()
        assert lines[0].startswith("// ") and COMMAND in lines[0]
        kind = path.stem.rsplit("_", 1)[1]
        assert {len(line) for line in lines[1:]} == {widths[kind]}, path.name


def test_case_contents():
    by_name = {case.name: case for case in cases(TERMS)}
    lengths = [len(by_name[n].rows) for n in ("random", "bank_change_a", "bank_change_b")]
    assert lengths == [4, 2, 3]

    # Saturate a good share of codes at each end
    assert codes_of("sat_high").count(255) > 100
    assert codes_of("sat_low").count(0) > 100

    # Every tie sum is an odd multiple of 32
    ties = by_name["round_ties"]
    for i, row in enumerate(ties.rows):
        stream = (levels(ties.rows[i - 1])[92:] + levels(row)
                  + levels(ties.rows[(i + 1) % 3])[:4])
        for n in range(96):
            assert ties.kernel.sum(stream[n:n + 9]) % 64 == 32

    # Use -512 for every coefficient of the extreme case
    extreme = by_name["extreme_coef"].kernel
    assert set(extreme.linear) == {-512}
    assert {t.coefficient for t in extreme.terms} == {-512}
    assert all(t.a == t.b == t.c for t in extreme.terms)

    # Place every position code 9 to 15 in a, b and c
    terms = by_name["absent_terms"].kernel.terms + by_name["absent_terms_rest"].kernel.terms
    for field in "abc":
        assert set(range(9, 16)) <= {getattr(t, field) for t in terms}
