import re
import sys
import traceback

import analyzer
import cases
import march
import parameters as package
import tile
from fail_store import FailStore
from faults import FaultMap
from registers import global_column_word, local_column_word, register_names, spare_row_word
from spare_status import SpareStatus
from tile import repair_misses, run_test

PARAMETERS = package.load()
NAMES = register_names(PARAMETERS)
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def register(result, name):
    return result.words[NAMES.index(name)]


def leaders(store):
    return [
        (entry.subarray, entry.row, entry.column, entry.owns_row, entry.owns_column)
        for _, entry in store.valid_leading()
    ]


# PACKAGE AND MARCH

@test
def package_values():
    text = package.PACKAGE.read_text()
    written = int(re.search(r"DEPENDENT_ENTRIES\s*=\s*(\d+)", text).group(1))
    assert PARAMETERS.DEPENDENT_ENTRIES == written
    assert 16 <= written <= 40
    assert PARAMETERS.LEADING_ENTRIES == 24
    assert PARAMETERS.ROW_LIMIT == 10
    assert PARAMETERS.COLUMN_LIMIT == 3


@test
def march_read_order():
    assert sum(1 for _ in march.operations(256)) == 2560
    reads = march.reads(256)
    assert len(reads) == 1280
    assert reads[0] == (0, 0) and reads[255] == (255, 0)
    assert reads[256] == (0, 1)
    assert reads[512] == (255, 0) and reads[767] == (0, 0)
    assert reads[768] == (255, 1)
    assert reads[1024] == (0, 0) and reads[1279] == (255, 0)


@test
def stuck_cells_fail_three_or_two_reads():
    faults = FaultMap()
    faults.cell(0, 5, 3, 1)
    faults.cell(4, 6, 3, 0)
    result = run_test(PARAMETERS, faults)
    assert result.domains[0].fails == 3
    assert result.domains[1].fails == 2
    assert result.domains[0].outcomes["repeat"] == 2


# FAIL STORE

@test
def repeat_is_not_counted():
    store = FailStore(PARAMETERS)
    assert store.insert(1, 20, 4) == "leader"
    assert store.insert(1, 20, 4) == "repeat"
    entry = store.leading[0]
    assert (entry.row_count, entry.column_count) == (1, 1)


@test
def row_limit_is_exceeded_at_eleven():
    store = FailStore(PARAMETERS)
    for column in range(10):
        store.insert(3, 40, column)
    assert not store.leading[0].must_repair_row
    assert store.leading[0].row_count == 10
    assert len(store.valid_dependent()) == 9
    assert store.insert(3, 40, 10) == "covered_by_line"
    assert store.leading[0].must_repair_row
    assert store.valid_dependent() == []
    assert store.insert(3, 40, 11) == "dropped_must_repair"


@test
def column_limit_is_exceeded_at_four():
    store = FailStore(PARAMETERS)
    for row in range(3):
        store.insert(0, row, 17)
    assert not store.leading[0].must_repair_column
    store.insert(0, 3, 17)
    assert store.leading[0].must_repair_column
    assert store.must_repair_column_count == [1, 0, 0, 0]
    assert store.valid_dependent() == []


@test
def shared_column_of_dependents_gets_a_line_entry():
    store = FailStore(PARAMETERS)
    for row, column in ((1, 1), (1, 9), (2, 2), (2, 9), (3, 3), (3, 9), (4, 4), (4, 9)):
        store.insert(2, row, column)
    assert leaders(store) == [
        (2, 1, 1, True, True), (2, 2, 2, True, True), (2, 3, 3, True, True), (2, 4, 4, True, True),
        (2, 4, 9, False, True),
    ]
    line = store.leading[4]
    assert line.must_repair_column and line.column_count == 4 and not line.must_repair_row
    assert store.valid_dependent() == []
    assert store.leading[3].row_count == 2
    assert store.must_repair_column_count == [0, 0, 1, 0]


@test
def shared_column_of_dependents_is_committed():
    faults = FaultMap()
    for row, column in ((1, 1), (1, 9), (2, 2), (2, 9), (3, 3), (3, 9), (4, 4), (4, 9)):
        faults.cell(1, row, column, 1)
    result = run_test(PARAMETERS, faults)
    assert result.domains[0].repairable
    assert register(result, "LOCAL_COLUMN[1]") & 0xFF == 0x29


@test
def row_line_entry_from_dependents():
    store = FailStore(PARAMETERS)
    for position in range(11):
        store.insert(1, 30 + position, 2 * position)
    for position in range(10):
        assert store.insert(1, 60, 2 * position) == "dependent"
    assert store.insert(1, 60, 20) == "row_line"
    assert leaders(store)[11] == (1, 60, 20, True, False)
    assert store.leading[11].row_count == 11
    assert store.leading[10].column_count == 2
    assert store.valid_dependent() == []


@test
def global_sparse_flag_on_both_leaders():
    store = FailStore(PARAMETERS)
    store.insert(0, 9, 1)
    store.insert(2, 9, 1)
    store.insert(3, 10, 1)
    assert [entry.global_row for _, entry in store.valid_leading()] == [True, True, False]


@test
def global_sparse_flag_not_given_to_a_later_row_line_entry():
    store = FailStore(PARAMETERS)
    for position in range(11):
        store.insert(1, 30 + position, 2 * position)
    assert store.insert(0, 60, 7) == "leader"
    for position in range(11):
        store.insert(1, 60, 2 * position)
    line = store.leading[12]
    assert (line.subarray, line.row, line.owns_row, line.owns_column) == (1, 60, True, False)
    assert not line.global_row and not store.leading[11].global_row


@test
def global_sparse_flag_given_by_a_later_full_leader():
    store = FailStore(PARAMETERS)
    for position in range(11):
        store.insert(0, 30 + position, 2 * position)
    for position in range(11):
        store.insert(0, 60, 2 * position)
    assert store.insert(1, 60, 7) == "leader"
    assert store.leading[11].global_row and store.leading[12].global_row


@test
def column_line_entry_never_takes_the_flag():
    store = FailStore(PARAMETERS)
    store.insert(0, 4, 20)
    for row, column in ((1, 1), (1, 9), (2, 2), (2, 9), (3, 3), (3, 9), (4, 4), (4, 9)):
        store.insert(1, row, column)
    line = store.leading[5]
    assert (line.owns_row, line.owns_column, line.must_repair_column) == (False, True, True)
    assert not line.global_row
    assert store.leading[0].global_row and store.leading[4].global_row


@test
def leading_overflow_at_the_twenty_fifth_line():
    store = FailStore(PARAMETERS)
    for index in range(24):
        assert store.insert(index % 4, index, index // 4) == "leader"
    assert not store.overflow
    assert store.insert(0, 200, 30) == "overflow"
    assert store.overflow
    assert store.insert(1, 201, 31) == "dropped_overflow"
    result = analyzer.analyze(PARAMETERS, store, SpareStatus(PARAMETERS))
    assert not result.repairable and result.cycles == analyzer.DOMAIN_OVERHEAD


@test
def dependent_overflow_after_the_last_entry():
    store = FailStore(PARAMETERS)
    outcomes = []
    for line in range(12):
        first = 10 * (line // 4)
        for column in range(first, first + 10):
            outcomes.append(store.insert(line % 4, line, column))
    dependents = PARAMETERS.DEPENDENT_ENTRIES
    assert outcomes.count("dependent") == dependents
    assert outcomes.count("overflow") == 1
    assert outcomes.index("overflow") == dependents + dependents // 9 + 1
    assert store.overflow


# SPARE STATUS

@test
def spare_column_is_bad_at_a_second_row():
    status = SpareStatus(PARAMETERS)
    status.result(5, local_column_fail=[(1, 0)], global_column_fail=[3])
    status.result(5, local_column_fail=[(1, 0)], global_column_fail=[3])
    assert status.local_column[1][0].recorded and not status.local_column[1][0].bad
    status.result(6, local_column_fail=[(1, 0)])
    assert status.local_column[1][0].bad and status.local_column[1][0].row == 5
    assert not status.global_column[3].bad


@test
def stuck_spare_row_bits_make_the_rows_bad():
    faults = FaultMap()
    faults.local_spare_row(5, 31, 1)
    faults.local_spare_row(6, 0, 0)
    faults.global_spare_row(3, 1, 127, 0)
    faults.global_spare_row(0, 0, 64, 1)
    result = run_test(PARAMETERS, faults)
    assert register(result, "SPARE_ROW_BAD") == 1 << 5 | 1 << 6 | 1 << 23 | 1 << 16
    assert result.words[0] == 0x0F
    assert all(domain.store.empty() for domain in result.domains)


@test
def spare_row_fails_on_a_read_of_the_other_value():
    status = SpareStatus(PARAMETERS)
    cells = FaultMap()
    cells.local_spare_row(2, 4, 1)
    table = cells.by_macro_row()
    assert tile.spare_row_fails(PARAMETERS, table, 0, 0) == ([2], [])
    assert tile.spare_row_fails(PARAMETERS, table, 0, 1) == ([], [])
    assert tile.spare_row_fails(PARAMETERS, table, 1, 0) == ([], [])
    status.result(0, local_row_fail=[2])
    assert status.local_row_bad == [False, False, True, False]


# ANALYZER

@test
def empty_store_is_repairable_in_a_few_cycles():
    result = run_test(PARAMETERS, FaultMap())
    assert result.words[0] == 0x0F
    assert all(word == 0 for word in result.words[1:])
    assert result.analyzer_cycles == 4 * analyzer.DOMAIN_OVERHEAD
    assert result.test_cycles < 3000


@test
def twenty_stuck_at_one_cells_per_domain_fit():
    faults = FaultMap()
    for domain in range(4):
        for index in range(20):
            faults.cell(4 * domain + index % 4, 10 * index + domain, index, 1)
    result = run_test(PARAMETERS, faults)
    for domain in result.domains:
        assert not domain.overflow and domain.repairable
        assert len(domain.store.valid_leading()) == 20 and domain.store.valid_dependent() == []
        assert domain.fails == 60 and domain.outcomes["repeat"] == 40


@test
def row_in_four_subarrays_takes_one_global_row():
    result = run_test(PARAMETERS, cases.multi_subarray_row().faults)
    assert result.domains[0].repairable
    assert register(result, "GLOBAL_ROW[0][0]") == 0x10A
    assert register(result, "GLOBAL_ROW[0][1]") == 0
    assert [register(result, f"LOCAL_ROW[{index}]") for index in range(4)] == [0x114, 0x115, 0x116, 0]


@test
def global_row_releases_the_local_row():
    faults = FaultMap()
    faults.cell(0, 7, 5, 0)
    faults.wordline(1, 7, 0)
    result = run_test(PARAMETERS, faults)
    assert register(result, "GLOBAL_ROW[0][0]") == 0x107
    assert register(result, "LOCAL_ROW[1]") == 0


@test
def seventh_must_repair_row_is_unrepairable():
    faults = FaultMap()
    for position, row in enumerate((3, 30, 60, 90, 120, 150, 180)):
        faults.wordline(position % 4, row, 1)
    result = run_test(PARAMETERS, faults)
    assert not result.domains[0].repairable and not result.domains[0].overflow
    assert result.domains[0].analysis.reason == "more than six must-repair rows"
    assert all(word == 0 for word in result.words[1:73])


@test
def largest_sum_takes_the_global_rows():
    result = run_test(PARAMETERS, cases.global_sparse().faults)
    assert register(result, "GLOBAL_ROW[1][0]") == 0x128
    assert register(result, "GLOBAL_ROW[1][1]") == 0x1C8
    assert register(result, "GLOBAL_ROW[2][0]") == 0x148
    assert register(result, "GLOBAL_ROW[2][1]") == 0x146


@test
def bad_local_row_is_skipped():
    faults = FaultMap()
    faults.local_spare_row(1, 0, 1)
    faults.wordline(1, 44, 0)
    result = run_test(PARAMETERS, faults)
    assert result.domains[0].repairable
    assert register(result, "LOCAL_ROW[1]") == 0
    assert register(result, "GLOBAL_ROW[0][0]") == 0x12C


@test
def bad_global_row_is_skipped():
    faults = FaultMap()
    faults.global_spare_row(0, 0, 3, 0)
    faults.wordline(0, 90, 1)
    faults.wordline(2, 90, 1)
    result = run_test(PARAMETERS, faults)
    assert register(result, "GLOBAL_ROW[0][0]") == 0
    assert register(result, "GLOBAL_ROW[0][1]") == 0x15A


@test
def no_usable_spare_row_is_unrepairable():
    faults = FaultMap()
    faults.local_spare_row(0, 9, 0)
    faults.global_spare_row(0, 0, 9, 1)
    faults.global_spare_row(0, 1, 100, 1)
    faults.wordline(0, 3, 1)
    result = run_test(PARAMETERS, faults)
    assert not result.domains[0].repairable and not result.domains[0].overflow
    assert register(result, "SPARE_ROW_BAD") == 1 | 3 << 16


@test
def repair_through_a_faulty_spare_row_is_a_miss():
    faults = FaultMap()
    faults.local_spare_row(4, 6, 1)
    faults.global_spare_row(1, 1, 38, 0)
    allocation = analyzer.Allocation(PARAMETERS)
    allocation.local_row[0] = 12
    allocation.global_row[1] = 13
    misses = repair_misses(PARAMETERS, faults, 1, allocation)
    assert misses == [(0, 12, 6), (1, 13, 6)]


# Store and analyzer of the other readings of the global-sparse flag and of step 3, to show that the
# cases separate them

class FlagOnRowLineEntries(FailStore):
    def place_leader(self, entry, outcome):
        if outcome == "row_line" and self.free_leading() is not None:
            partners = [
                other for _, other in self.valid_leading()
                if other.owns_row and other.row == entry.row and other.subarray != entry.subarray
            ]
            for other in partners:
                other.global_row = True
            entry.global_row = bool(partners)
        return super().place_leader(entry, outcome)


class CellCoveredSparseRows(analyzer.DomainAnalysis):
    def global_sparse_rows(self):
        # Entries whose own cell is covered are left out of step 3 alone
        saved = self.leading
        self.leading = [dict(entry, valid=entry["valid"] and not (entry["global_row"] and self.covered(
            entry["subarray"], entry["row"], entry["column"]))) for entry in saved]
        super().global_sparse_rows()
        self.leading = saved


def domains_that_differ(case, **replacements):
    result = run_test(PARAMETERS, case.faults)
    saved = {name: getattr(tile, name) for name in replacements}
    try:
        for name, value in replacements.items():
            setattr(tile, name, value)
        other = run_test(PARAMETERS, case.faults)
    finally:
        for name, value in saved.items():
            setattr(tile, name, value)
    words = [index for index in range(1, 73) if result.words[index] != other.words[index]]
    differ = set()
    for index in words:
        name = NAMES[index]
        number = int(re.search(r"\[(\d+)\]", name).group(1))
        differ.add(number // 4 if name.startswith("LOCAL") else number)
    return sorted(differ)


@test
def line_entry_case_separates_the_flag_readings():
    case = cases.global_sparse_line_entry()
    assert domains_that_differ(case, FailStore=FlagOnRowLineEntries) == [0, 3]


@test
def covered_case_separates_the_step_three_readings():
    case = cases.global_sparse_covered()

    def other_reading(parameters, store, status):
        return CellCoveredSparseRows(parameters, store, status).run()

    assert domains_that_differ(case, analyze=other_reading) == [0, 1, 2, 3]


@test
def global_sparse_row_on_covered_columns_takes_a_global_row():
    result = run_test(PARAMETERS, cases.global_sparse_covered().faults)
    assert register(result, "GLOBAL_ROW[0][0]") == 0x11E
    assert register(result, "LOCAL_COLUMN[0]") == 0x25 and register(result, "LOCAL_COLUMN[1]") == 0x29


@test
def spare_column_with_an_uncovered_fail_row_is_skipped():
    faults = FaultMap()
    faults.cell(0, 40, 32, 1)
    for row in range(100, 106):
        faults.cell(0, row, 5, 0)
    result = run_test(PARAMETERS, faults)
    assert register(result, "LOCAL_COLUMN[0]") == 0x2500
    assert register(result, "LOCAL_COLUMN_BAD") == 0


@test
def spare_column_with_a_covered_fail_row_is_used():
    faults = FaultMap()
    faults.cell(0, 60, 32, 0)
    faults.wordline(0, 60, 1)
    for row in range(120, 126):
        faults.cell(0, row, 25, 0)
    result = run_test(PARAMETERS, faults)
    assert register(result, "LOCAL_ROW[0]") == 0x13C
    assert register(result, "LOCAL_COLUMN[0]") == 0x39


@test
def repaired_domains_read_clean():
    for case in cases.all_cases() + cases.spare_row_cases():
        result = run_test(PARAMETERS, case.faults)
        for number, domain in enumerate(result.domains):
            if domain.repairable:
                assert repair_misses(PARAMETERS, case.faults, number, domain.allocation) == [], case.name


@test
def analysis_fits_its_budget():
    assert analyzer.worst_case_domain_cycles(PARAMETERS) <= 256
    assert analyzer.worst_case_domain_cycles(PARAMETERS.replaced(DEPENDENT_ENTRIES=40)) <= 256


# REGISTERS

@test
def register_formats():
    assert spare_row_word(None) == 0
    assert spare_row_word(255) == 0x1FF
    assert local_column_word([9, 2]) == 0x2229
    assert local_column_word([None, 31]) == 0x3F00
    assert global_column_word((3, 27)) == 0xFB
    assert NAMES[33] == "GLOBAL_ROW[0][0]" and NAMES[41] == "GLOBAL_COLUMN[0][0]"
    assert NAMES[73:] == ["SPARE_ROW_BAD", "LOCAL_COLUMN_BAD", "GLOBAL_COLUMN_BAD"]


@test
def fault_word_format():
    faults = FaultMap()
    faults.cell(15, 255, 33, 1)
    faults.global_cell(19, 31, 0)
    assert faults.words() == [0xCFFF2100, 0x90131F00]
    faults = FaultMap()
    faults.local_spare_row(15, 31, 1)
    faults.global_spare_row(3, 1, 127, 0)
    assert faults.words() == [0xD10F1F00, 0x921F1F00]


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
