from collections import Counter

import march
from analyzer import analyze
from fail_store import FailStore
from faults import GLOBAL_MACRO, GLOBAL_SPARE_ROWS, LOCAL_SPARE_ROWS
from registers import expect_words
from spare_status import SpareStatus

# Start-up clear, the last read through T1 to T4 into the queue, and DONE
MARCH_PIPELINE = 6


class DomainResult:
    def __init__(self, parameters):
        self.store = FailStore(parameters)
        self.status = SpareStatus(parameters)
        self.fails = 0
        self.outcomes = Counter()
        self.analysis = None

    @property
    def repairable(self):
        return self.analysis.repairable

    @property
    def overflow(self):
        return self.store.overflow

    @property
    def allocation(self):
        return self.analysis.allocation


class TestResult:
    def __init__(self, parameters, domains, stall_cycles):
        self.domains = domains
        self.stall_cycles = stall_cycles
        self.march_operations = sum(1 for _ in march.operations(parameters.LINES))
        self.analyzer_cycles = sum(domain.analysis.cycles for domain in domains)
        self.test_cycles = self.march_operations + stall_cycles + MARCH_PIPELINE + self.analyzer_cycles
        self.words = expect_words(parameters, domains, [domain.status for domain in domains])


# MARCH AND STORE

def spare_row_fails(parameters, cells, domain, expected):
    # The spare rows take every operation of sweep address 0, so they are read back there alone
    per_domain = parameters.SUBARRAYS_PER_DOMAIN
    local_row_fail = []
    for subarray in range(per_domain):
        stuck = cells.get((LOCAL_SPARE_ROWS, per_domain * domain + subarray), ())
        if any(value != expected for _, value in stuck):
            local_row_fail.append(subarray)
    global_row_fail = []
    for spare in range(parameters.GLOBAL_ROWS):
        for subarray in range(per_domain):
            stuck = cells.get((GLOBAL_SPARE_ROWS, 8 * domain + 4 * spare + subarray), ())
            if any(value != expected for _, value in stuck):
                global_row_fail.append(spare)
                break
    return local_row_fail, global_row_fail


def run_test(parameters, faults):
    per_domain = parameters.SUBARRAYS_PER_DOMAIN
    columns = parameters.DATA_COLUMNS
    domains = [DomainResult(parameters) for _ in range(parameters.DOMAINS)]
    cells = faults.by_macro_row()
    stall_cycles = 0

    for address, expected in march.reads(parameters.LINES):
        largest = 0
        for domain, result in enumerate(domains):
            data_bits = []
            local_column_fail = []
            for subarray in range(per_domain):
                macro = per_domain * domain + subarray
                for column, value in cells.get((macro, address), ()):
                    if value == expected:
                        continue
                    if column < columns:
                        data_bits.append(columns * subarray + column)
                    else:
                        local_column_fail.append((subarray, column - columns))

            global_column_fail = []
            first = parameters.GLOBAL_COLUMNS * domain
            for column, value in cells.get((GLOBAL_MACRO, address), ()):
                if first <= column < first + parameters.GLOBAL_COLUMNS and value != expected:
                    global_column_fail.append(column - first)

            for bit in sorted(data_bits):
                outcome = result.store.insert(bit // columns, address, bit % columns)
                result.outcomes[outcome] += 1
            result.fails += len(data_bits)
            largest = max(largest, len(data_bits))

            local_row_fail = []
            global_row_fail = []
            if address == 0:
                local_row_fail, global_row_fail = spare_row_fails(parameters, cells, domain, expected)

            if local_column_fail or global_column_fail or local_row_fail or global_row_fail:
                result.status.result(address, local_column_fail, global_column_fail, local_row_fail, global_row_fail)

        # Each queued fail holds the march for one cycle and the domains drain in parallel
        stall_cycles += largest

    for result in domains:
        result.analysis = analyze(parameters, result.store, result.status)
    return TestResult(parameters, domains, stall_cycles)


# REPAIRED ACCESS

def read_source(parameters, allocation, domain, subarray, row, column):
    # Cell or spare-row flop that supplies one data bit, in the priority of the repair semantics
    for spare, held in enumerate(allocation.global_row):
        if held == row:
            return (GLOBAL_SPARE_ROWS, 8 * domain + 4 * spare + subarray, column)
    if allocation.local_row[subarray] == row:
        return (LOCAL_SPARE_ROWS, parameters.SUBARRAYS_PER_DOMAIN * domain + subarray, column)
    for spare, entry in enumerate(allocation.global_column):
        if entry == (subarray, column):
            return (GLOBAL_MACRO, row, parameters.GLOBAL_COLUMNS * domain + spare)
    for spare, held in enumerate(allocation.local_column[subarray]):
        if held == column:
            return (parameters.SUBARRAYS_PER_DOMAIN * domain + subarray, row, parameters.DATA_COLUMNS + spare)
    return (parameters.SUBARRAYS_PER_DOMAIN * domain + subarray, row, column)


def repair_misses(parameters, faults, domain, allocation):
    misses = []
    for subarray in range(parameters.SUBARRAYS_PER_DOMAIN):
        for row in range(parameters.LINES):
            for column in range(parameters.DATA_COLUMNS):
                source = read_source(parameters, allocation, domain, subarray, row, column)
                if source is not None and source in faults.cells:
                    misses.append((subarray, row, column))
    return misses
