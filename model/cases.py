from faults import FaultMap, Picker


class Case:
    def __init__(self, name, faults, repairable, overflow, registers=None):
        self.name = name
        self.faults = faults
        self.repairable = repairable         # per domain, domain 0 first
        self.overflow = overflow
        self.registers = registers or {}     # register name -> value worked out by hand


def subarray(domain, index):
    return 4 * domain + index


def isolated(faults, picker, macro, count, value, rows=range(256), columns=range(32)):
    # Cells that share no row and no column of their subarray
    chosen_rows = picker.distinct(rows, count)
    chosen_columns = picker.distinct(columns, count)
    for position in range(count):
        stuck = value(position) if callable(value) else value
        faults.cell(macro, chosen_rows[position], chosen_columns[position], stuck)


def column_segment(faults, macro, column, first_row, value, length=6):
    for row in range(first_row, first_row + length):
        faults.cell(macro, row, column, value)


# CASES

def clean():
    return Case("clean", FaultMap(), [1, 1, 1, 1], [0, 0, 0, 0])


def single_cells():
    faults = FaultMap()
    values = (
        lambda position: 1,
        lambda position: 0,
        lambda position: position % 2,
        None,
    )
    for domain in range(4):
        picker = Picker(100 + domain)
        value = values[domain] or (lambda position: picker.below(2))
        for index in range(4):
            isolated(faults, picker, subarray(domain, index), 5, value)
    return Case("single_cells", faults, [1, 1, 1, 1], [0, 0, 0, 0])


def local_sparse():
    faults = FaultMap()

    # Domain 0: a row of four, a column of three, two singles
    for column in (2, 7, 11, 20):
        faults.cell(0, 5, column, 1)
    for row in (30, 31, 90):
        faults.cell(1, row, 7, 0)
    faults.cell(2, 140, 3, 1)
    faults.cell(2, 141, 4, 0)

    # Domain 1: a row at the row limit, a column of two
    for column in range(10):
        faults.cell(4, 100, column, 0)
    faults.cell(6, 8, 3, 1)
    faults.cell(6, 9, 3, 1)
    faults.cell(7, 101, 30, 1)

    # Domain 2: a row and a column that cross
    for row, column in ((10, 25), (60, 1), (60, 2), (60, 25), (200, 25)):
        faults.cell(8, row, column, 1)

    # Domain 3: two short rows in one subarray, a column at the column limit
    for row, column in ((3, 1), (3, 2), (4, 5), (4, 6)):
        faults.cell(15, row, column, 0)
    for row in (50, 51, 52):
        faults.cell(12, row, 0, 1)

    registers = {
        "LOCAL_ROW[0]": 0x105,
        "LOCAL_COLUMN[1]": 0x27,
        "LOCAL_COLUMN[2]": 0x2423,
        "LOCAL_ROW[4]": 0x164,
        "LOCAL_COLUMN[6]": 0x23,
        "LOCAL_ROW[8]": 0x13C,
        "LOCAL_COLUMN[8]": 0x39,
        "LOCAL_ROW[15]": 0x103,
        "LOCAL_COLUMN[15]": 0x2625,
        "LOCAL_COLUMN[12]": 0x20,
    }
    return Case("local_sparse", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def global_sparse():
    faults = FaultMap()

    # Domain 0: two rows, both get a global row in table order
    for index, column in ((0, 4), (1, 9), (2, 30)):
        faults.cell(subarray(0, index), 33, column, 0)
    for index, column in ((1, 15), (3, 0)):
        faults.cell(subarray(0, index), 90, column, 0)

    # Domain 1: three rows for two global rows, a tie on the largest sum
    cells = (
        (0, 12, 1), (1, 12, 2),
        (0, 40, 5), (2, 40, 6), (2, 40, 7), (2, 40, 8),
        (1, 200, 10), (1, 200, 11), (3, 200, 12), (3, 200, 13),
    )
    for index, row, column in cells:
        faults.cell(subarray(1, index), row, column, 1)

    # Domain 2: the heaviest row is last in the table
    cells = ((0, 70, 3), (3, 70, 4), (1, 71, 5), (2, 71, 6), (2, 72, 20))
    for index, row, column in cells:
        faults.cell(subarray(2, index), row, column, 1)
    for column in range(10, 15):
        faults.cell(subarray(2, 0), 72, column, 1)

    # Domain 3: a must-repair row in two subarrays takes one global row first
    faults.wordline(subarray(3, 0), 50, 0)
    faults.wordline(subarray(3, 3), 50, 0)
    cells = ((1, 60, 3), (2, 60, 14), (0, 61, 20), (2, 61, 21), (2, 61, 22))
    for index, row, column in cells:
        faults.cell(subarray(3, index), row, column, 1)

    registers = {
        "GLOBAL_ROW[0][0]": 0x121,
        "GLOBAL_ROW[0][1]": 0x15A,
        "GLOBAL_ROW[1][0]": 0x128,
        "GLOBAL_ROW[1][1]": 0x1C8,
        "GLOBAL_ROW[2][0]": 0x148,
        "GLOBAL_ROW[2][1]": 0x146,
        "GLOBAL_ROW[3][0]": 0x132,
        "GLOBAL_ROW[3][1]": 0x13D,
    }
    return Case("global_sparse", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def wordline():
    faults = FaultMap()
    faults.wordline(2, 77, 0)
    faults.wordline(4, 0, 1)
    faults.wordline(11, 255, 0)
    for column in range(32):
        faults.cell(13, 128, column, column % 2)
    registers = {
        "LOCAL_ROW[2]": 0x14D,
        "LOCAL_ROW[4]": 0x100,
        "LOCAL_ROW[11]": 0x1FF,
        "LOCAL_ROW[13]": 0x180,
    }
    return Case("wordline", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def wordline_beside_single():
    faults = FaultMap()

    # Domain 0: the single leads, then the wordline of the next subarray
    faults.cell(0, 7, 5, 0)
    faults.wordline(1, 7, 0)

    # Domain 1: the wordline leads
    faults.wordline(4, 7, 0)
    faults.cell(5, 7, 20, 0)

    # Domain 2: another row, and a single elsewhere
    faults.wordline(10, 200, 1)
    faults.cell(11, 200, 3, 1)
    faults.cell(8, 9, 9, 0)

    # Domain 3: singles in two subarrays seen one element before the wordline
    faults.cell(12, 7, 31, 1)
    faults.wordline(13, 7, 0)
    faults.cell(14, 7, 0, 1)

    registers = {
        "GLOBAL_ROW[0][0]": 0x107,
        "LOCAL_ROW[1]": 0,
        "GLOBAL_ROW[1][0]": 0x107,
        "LOCAL_ROW[4]": 0,
        "GLOBAL_ROW[2][0]": 0x1C8,
        "GLOBAL_ROW[3][0]": 0x107,
        "LOCAL_ROW[13]": 0,
    }
    return Case("wordline_beside_single", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def bitline():
    faults = FaultMap()
    faults.bitline(1, 12, 1)
    faults.bitline(6, 0, 0)
    faults.bitline(8, 31, 1)
    faults.cell(10, 77, 7, 0)
    for column in (4, 20, 27):
        faults.bitline(15, column, 0)
    registers = {
        "LOCAL_COLUMN[1]": 0x2C,
        "LOCAL_COLUMN[6]": 0x20,
        "LOCAL_COLUMN[8]": 0x3F,
        "LOCAL_COLUMN[10]": 0x27,
        "LOCAL_COLUMN[15]": 0x3424,
        "GLOBAL_COLUMN[3][0]": 0xFB,
    }
    return Case("bitline", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def store_overflow():
    faults = FaultMap()

    # Domain 0: five rows of ten give 45 dependents, more than any allowed table
    rows = ((0, 10, 0), (0, 20, 10), (1, 30, 0), (2, 40, 0), (3, 50, 0))
    for index, row, first in rows:
        for column in range(first, first + 10):
            faults.cell(subarray(0, index), row, column, 1)

    # Domain 1: exactly as many leaders as entries, two rows shared by all subarrays
    picker = Picker(201)
    for index in range(4):
        spare_columns = picker.distinct(range(32), 6)
        faults.cell(subarray(1, index), 100, spare_columns[0], 1)
        faults.cell(subarray(1, index), 101, spare_columns[1], 1)
        rows = picker.distinct([row for row in range(256) if row not in (100, 101)], 4)
        for row, column in zip(rows, spare_columns[2:]):
            faults.cell(subarray(1, index), row, column, 1)

    # Domain 2: thirty independent fails
    picker = Picker(202)
    for index, count in enumerate((8, 8, 7, 7)):
        isolated(faults, picker, subarray(2, index), count, 0)

    # Domain 3: the 24th leader's row turns must-repair while the table is full
    picker = Picker(203)
    for index, count in enumerate((4, 4, 3, 4)):
        columns = range(20) if index == 2 else range(32)
        spare_columns = picker.distinct(columns, count + 2)
        faults.cell(subarray(3, index), 100, spare_columns[0], 1)
        faults.cell(subarray(3, index), 101, spare_columns[1], 1)
        rows = picker.distinct([row for row in range(250) if row not in (100, 101)], count)
        for row, column in zip(rows, spare_columns[2:]):
            faults.cell(subarray(3, index), row, column, 1)
    for column in range(20, 32):
        faults.cell(subarray(3, 2), 250, column, 1)

    return Case("store_overflow", faults, [0, 1, 0, 1], [1, 0, 1, 0])


def unrepairable():
    faults = FaultMap()

    # Domain 0: seventeen must-repair columns against sixteen spare columns
    for index, count in enumerate((5, 4, 4, 4)):
        for position in range(count):
            column_segment(faults, subarray(0, index), 3 * position + index, 4 * position, 1, length=4)

    # Domain 1: seven must-repair rows
    rows = ((0, 3), (1, 30), (2, 60), (3, 90), (0, 120), (1, 150), (2, 180))
    for index, row in rows:
        faults.wordline(subarray(1, index), row, 1)

    # Domain 2: four must-repair rows in one subarray
    for row in (5, 6, 7, 8):
        faults.wordline(subarray(2, 2), row, 0)

    # Domain 3: three must-repair rows in one subarray still fit
    for row in (100, 101, 102):
        faults.wordline(subarray(3, 1), row, 1)

    registers = {
        "LOCAL_ROW[13]": 0x164,
        "GLOBAL_ROW[3][0]": 0x165,
        "GLOBAL_ROW[3][1]": 0x166,
    }
    return Case("unrepairable", faults, [0, 0, 0, 1], [0, 0, 0, 0], registers)


def spare_columns():
    faults = FaultMap()

    # Domain 0: local column 0 of subarray 0 fails on one row, local column 1 of subarray 1 on two
    faults.cell(0, 40, 32, 1)
    column_segment(faults, 0, 5, 100, 0)
    faults.cell(1, 3, 33, 1)
    faults.cell(1, 200, 33, 0)
    faults.cell(1, 10, 1, 1)
    faults.cell(1, 11, 2, 1)
    faults.cell(2, 9, 32, 0)

    # Domain 1: global column 0 bad, global column 1 failing on an uncovered row
    faults.global_cell(10, 8, 1)
    faults.global_cell(11, 8, 1)
    faults.global_cell(99, 9, 0)
    for column, first in ((2, 20), (9, 30), (17, 40)):
        column_segment(faults, 4, column, first, 1)

    # Domain 2: a local column whose only failing row is repaired by the local row
    faults.cell(8, 60, 32, 0)
    faults.wordline(8, 60, 1)
    column_segment(faults, 8, 25, 120, 0)

    # Domain 3: both local columns of subarray 12 bad
    for row, column, value in ((1, 32, 1), (2, 32, 1), (5, 33, 0), (6, 33, 0)):
        faults.cell(12, row, column, value)
    faults.cell(12, 30, 7, 1)
    faults.cell(12, 31, 8, 1)
    faults.global_cell(77, 31, 1)

    registers = {
        "LOCAL_COLUMN[0]": 0x2500,
        "LOCAL_COLUMN[1]": 0x21,
        "LOCAL_ROW[1]": 0x10B,
        "LOCAL_COLUMN[4]": 0x2922,
        "GLOBAL_COLUMN[1][2]": 0x91,
        "LOCAL_ROW[8]": 0x13C,
        "LOCAL_COLUMN[8]": 0x39,
        "LOCAL_ROW[12]": 0x11E,
        "GLOBAL_COLUMN[3][0]": 0x88,
        "SPARE_ROW_BAD": 0,
        "LOCAL_COLUMN_BAD": 0x03000008,
        "GLOBAL_COLUMN_BAD": 0x100,
    }
    return Case("spare_columns", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def wordline_spare_columns():
    faults = FaultMap()

    # Row 19 of the global macro fails in every domain
    for column in range(32):
        faults.global_cell(19, column, 0)

    # Domain 0: the wordline also fails both local spare columns
    for column, first in ((3, 40), (8, 50), (14, 60)):
        column_segment(faults, 2, column, first, 1)
    faults.wordline(2, 19, 0, columns=range(34))

    # Domain 1: no row 19 repair, so no global column is usable
    for column, first in ((1, 100), (2, 110), (3, 120)):
        column_segment(faults, 5, column, first, 1)

    # Domain 2: a data-column wordline on row 19
    faults.wordline(9, 19, 1)
    for column, first in ((4, 200), (5, 210), (6, 220)):
        column_segment(faults, 9, column, first, 0)

    # Domain 3: row 19 repaired by a global row
    faults.cell(12, 19, 4, 1)
    faults.cell(13, 19, 5, 1)
    for row, column in ((30, 1), (31, 2), (32, 3), (33, 7)):
        faults.cell(14, row, column, 1)

    registers = {
        "LOCAL_ROW[2]": 0x113,
        "LOCAL_COLUMN[2]": 0x2823,
        "GLOBAL_COLUMN[0][0]": 0xCE,
        "LOCAL_ROW[9]": 0x113,
        "LOCAL_COLUMN[9]": 0x2524,
        "GLOBAL_COLUMN[2][0]": 0xA6,
        "GLOBAL_ROW[3][0]": 0x113,
        "LOCAL_ROW[14]": 0x120,
        "GLOBAL_COLUMN[3][0]": 0xC7,
        "LOCAL_COLUMN_BAD": 0,
        "GLOBAL_COLUMN_BAD": 0,
    }
    return Case("wordline_spare_columns", faults, [1, 0, 1, 1], [0, 0, 0, 0], registers)


def dependent_column():
    faults = FaultMap()
    pattern = ((1, 1), (1, 9), (2, 2), (2, 9), (3, 3), (3, 9), (4, 4), (4, 9))

    # Domain 0: rows 1 to 4 each lead on their own column and share column 9
    for row, column in pattern:
        faults.cell(1, row, column, 1)

    # Domain 1: the same shape, stuck at 0, on column 31
    for row, column in pattern:
        faults.cell(6, 199 + row, 31 if column == 9 else row - 1, 0)

    # Domain 2: one more row whose column 9 fail falls on the must-repair column
    for row, column in pattern + ((5, 5), (5, 9)):
        faults.cell(8, row, column, 1)

    # Domain 3: three rows only, so column 9 stays at the limit
    for row, column in pattern[:6]:
        faults.cell(15, row, column, 1)

    registers = {
        "LOCAL_ROW[1]": 0x101,
        "LOCAL_COLUMN[1]": 0x2229,
        "GLOBAL_COLUMN[0][0]": 0xA3,
        "GLOBAL_COLUMN[0][1]": 0xA4,
        "LOCAL_ROW[6]": 0x1C8,
        "LOCAL_COLUMN[6]": 0x213F,
        "GLOBAL_COLUMN[1][0]": 0xC2,
        "GLOBAL_COLUMN[1][1]": 0xC3,
        "LOCAL_COLUMN[8]": 0x2229,
        "GLOBAL_COLUMN[2][2]": 0x85,
        "LOCAL_ROW[15]": 0x101,
        "LOCAL_COLUMN[15]": 0x2322,
        "GLOBAL_COLUMN[3][0]": 0xE9,
    }
    return Case("dependent_column", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def multi_subarray_row():
    faults = FaultMap()

    # Domain 0: row 10 in all four subarrays, rows 20 to 22 in one each
    for index in range(4):
        faults.wordline(subarray(0, index), 10, 0)
    for index, row in ((0, 20), (1, 21), (2, 22)):
        faults.wordline(subarray(0, index), row, 0)

    # Domain 1: row 5 holds subarray 3's local row before row 10 is seen
    faults.wordline(subarray(1, 3), 5, 1)
    for index in range(4):
        faults.wordline(subarray(1, index), 10, 1)

    # Domain 2: three rows in two subarrays each
    for index, row in ((0, 10), (1, 10), (2, 11), (3, 11), (0, 12), (3, 12)):
        faults.wordline(subarray(2, index), row, 0)

    # Domain 3: more rows in two subarrays than global rows
    for index, row in ((0, 10), (1, 10), (1, 11), (2, 11), (2, 12), (3, 12), (0, 13)):
        faults.wordline(subarray(3, index), row, 1)

    registers = {
        "GLOBAL_ROW[0][0]": 0x10A,
        "GLOBAL_ROW[0][1]": 0,
        "LOCAL_ROW[0]": 0x114,
        "LOCAL_ROW[1]": 0x115,
        "LOCAL_ROW[2]": 0x116,
        "LOCAL_ROW[3]": 0,
        "GLOBAL_ROW[1][0]": 0x10A,
        "LOCAL_ROW[7]": 0x105,
        "GLOBAL_ROW[2][0]": 0x10A,
        "GLOBAL_ROW[2][1]": 0x10B,
        "LOCAL_ROW[8]": 0x10C,
        "LOCAL_ROW[11]": 0x10C,
        "GLOBAL_ROW[3][0]": 0x10A,
        "GLOBAL_ROW[3][1]": 0x10B,
        "LOCAL_ROW[12]": 0x10D,
        "LOCAL_ROW[14]": 0x10C,
        "LOCAL_ROW[15]": 0x10C,
    }
    return Case("multi_subarray_row", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def dependent_row():
    faults = FaultMap()

    # Domain 0: a row whose eleven fails all arrive as dependents of column leaders
    for position in range(11):
        faults.cell(1, 30 + position, 2 * position, 1)
        faults.cell(1, 60, 2 * position, 1)

    # Domain 1: the same with ten, so the row stays below the limit
    for position in range(10):
        faults.cell(6, 100 + position, 3 * position, 0)
        faults.cell(6, 150, 3 * position, 0)

    # Domain 2: two singles
    faults.cell(9, 44, 4, 1)
    faults.cell(9, 45, 5, 0)

    # Domain 3: the leaders fail the r0 reads, the row fails the r1 reads
    for position in range(11):
        faults.cell(15, 200 + position, 2 * position + 1, 1)
        faults.cell(15, 10, 2 * position + 1, 0)

    registers = {
        "LOCAL_ROW[1]": 0x13C,
        "LOCAL_COLUMN[1]": 0x2220,
        "GLOBAL_ROW[0][0]": 0x128,
        "LOCAL_COLUMN[6]": 0x2320,
        "LOCAL_ROW[6]": 0x166,
        "GLOBAL_COLUMN[1][7]": 0xC6,
        "LOCAL_ROW[15]": 0x10A,
        "GLOBAL_ROW[3][0]": 0x1D2,
    }
    return Case("dependent_row", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def late_entries():
    faults = FaultMap()

    # Domain 0: the 24th leader is a single fail, and a must-repair row keeps failing after it
    faults.wordline(subarray(0, 0), 5, 1)
    for index in range(4):
        faults.cell(subarray(0, index), 100, 2 * index + 1, 1)
    for position in range(19):
        index = (position + 1) % 4
        faults.cell(subarray(0, index), 10 + 8 * position, 10 + position // 4, 1)

    # Domain 1: the tenth leader's row holds ten fails and one more on a must-repair column
    for row in range(10, 14):
        faults.cell(subarray(1, 0), row, 5, 1)
    faults.wordline(subarray(1, 0), 15, 1, columns=[column for column in range(32) if column != 5])
    for position in range(7):
        faults.cell(subarray(1, 1 + position % 3), 20 + position, 1 + position, 1)
    for column in (5,) + tuple(range(20, 30)):
        faults.cell(subarray(1, 0), 50, column, 1)

    # Domain 2: six must-repair rows, the fifth in two subarrays
    for index, row in ((0, 10), (1, 20), (2, 30), (3, 40), (2, 50), (3, 50), (0, 60)):
        faults.wordline(subarray(2, index), row, 1)

    # Domain 3: six global-sparse rows, the heaviest in the sixth table position
    cells = (
        (0, 100, 1), (1, 100, 1), (2, 110, 1), (3, 110, 1),
        (0, 120, 2), (2, 120, 2), (1, 130, 2), (3, 130, 2),
        (0, 140, 3), (0, 140, 4), (1, 140, 3), (1, 140, 4),
        (2, 150, 3), (2, 150, 4), (2, 150, 5), (3, 150, 3), (3, 150, 4), (3, 150, 5),
    )
    for index, row, column in cells:
        faults.cell(subarray(3, index), row, column, 1)

    registers = {
        "LOCAL_ROW[0]": 0x105,
        "GLOBAL_ROW[0][0]": 0x164,
        "GLOBAL_ROW[0][1]": 0,
        "LOCAL_ROW[4]": 0x10F,
        "LOCAL_COLUMN[4]": 0x3425,
        "GLOBAL_ROW[1][0]": 0x132,
        "GLOBAL_COLUMN[1][0]": 0x95,
        "GLOBAL_COLUMN[1][7]": 0x9C,
        "LOCAL_ROW[8]": 0x10A,
        "LOCAL_ROW[11]": 0x128,
        "GLOBAL_ROW[2][0]": 0x132,
        "GLOBAL_ROW[2][1]": 0x13C,
        "GLOBAL_ROW[3][0]": 0x196,
        "GLOBAL_ROW[3][1]": 0x18C,
    }
    return Case("late_entries", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def full_dependents():
    faults = FaultMap()

    # Domain 0: four rows of five fill all sixteen dependents before the first repeat
    for index in range(4):
        for column in range(5):
            faults.cell(subarray(0, index), 30 + index, column, 1)

    # Domain 1: the same with one dependent left free
    for index in range(4):
        for column in range(5 if index < 3 else 4):
            faults.cell(subarray(1, index), 30 + index, 8 + column, 1)

    # Domain 2: columns at the column limit and two rows, sixteen dependents
    for index in range(2):
        for column in (3, 7):
            for row in range(40, 43):
                faults.cell(subarray(2, index), row + 4 * column, column, 1)
    for index in (2, 3):
        for column in range(10, 15):
            faults.cell(subarray(2, index), 60 + index, column, 1)

    # Domain 3: two rows of five in each of two subarrays
    for index, row in ((0, 70), (0, 71), (1, 72), (1, 73)):
        for column in range(5):
            faults.cell(subarray(3, index), row, 2 * column + row % 2, 1)

    registers = {
        "LOCAL_ROW[0]": 0x11E,
        "LOCAL_ROW[3]": 0x121,
        "LOCAL_ROW[7]": 0x121,
        "LOCAL_COLUMN[8]": 0x2723,
        "LOCAL_ROW[11]": 0x13F,
    }
    return Case("full_dependents", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def global_sparse_line_entry():
    faults = FaultMap()

    # Domain 0: a single on row 60 of subarray 0, then a row line entry on row 60 of subarray 1
    for position in range(11):
        faults.cell(subarray(0, 1), 30 + position, 2 * position, 1)
        faults.cell(subarray(0, 1), 60, 2 * position, 1)
    faults.cell(subarray(0, 0), 60, 7, 1)

    # Domain 1: the row line entry in subarray 0 first, then the single in subarray 1
    for position in range(11):
        faults.cell(subarray(1, 0), 30 + position, 2 * position, 1)
        faults.cell(subarray(1, 0), 60, 2 * position, 1)
    faults.cell(subarray(1, 1), 60, 7, 1)

    # Domain 2: the row line entry in element 1, the single in a lower subarray in element 2
    for position in range(11):
        faults.cell(subarray(2, 3), 100 + position, 2 * position + 1, 1)
        faults.cell(subarray(2, 3), 150, 2 * position + 1, 1)
    faults.cell(subarray(2, 1), 150, 30, 0)

    # Domain 3: the single in element 1, the row line entry in element 2
    for position in range(11):
        faults.cell(subarray(3, 2), 20 + position, 3 * position, 0)
        faults.cell(subarray(3, 2), 200, 3 * position, 0)
    faults.cell(subarray(3, 0), 200, 31, 1)

    registers = {
        "LOCAL_ROW[1]": 0x13C,
        "LOCAL_COLUMN[0]": 0x27,
        "GLOBAL_ROW[0][0]": 0x128,
        "GLOBAL_ROW[1][0]": 0x13C,
        "LOCAL_ROW[4]": 0x120,
        "GLOBAL_ROW[2][0]": 0x196,
        "LOCAL_ROW[11]": 0x166,
        "LOCAL_ROW[14]": 0x1C8,
        "LOCAL_COLUMN[12]": 0x3F,
        "GLOBAL_ROW[3][0]": 0x11E,
    }
    return Case("global_sparse_line_entry", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)


def global_sparse_covered():
    faults = FaultMap()

    # Domain 0: row 30 global-sparse, each of its two leaders on a must-repair column
    for row in (30, 40, 50, 60):
        faults.cell(subarray(0, 0), row, 5, 1)
        faults.cell(subarray(0, 1), row, 9, 1)

    # Domain 1: three global-sparse rows for two global rows, the heaviest on must-repair columns
    for row in (100, 130, 140, 150):
        faults.cell(subarray(1, 0), row, 3, 1)
        faults.cell(subarray(1, 1), row, 4, 1)
    for index, row, column in ((0, 100, 10), (0, 100, 11), (2, 110, 1), (3, 110, 2), (2, 120, 6), (3, 120, 7)):
        faults.cell(subarray(1, index), row, column, 1)

    # Domain 2: domain 0's shape stuck at 0
    for row in (70, 80, 90, 95):
        faults.cell(subarray(2, 2), row, 17, 0)
        faults.cell(subarray(2, 3), row, 28, 0)

    # Domain 3: two such rows take both global rows, so eleven singles in subarray 0 find one spare too few
    for index, row, column in ((0, 30, 5), (1, 30, 9), (2, 40, 6), (3, 40, 8)):
        for offset in range(4):
            faults.cell(subarray(3, index), row + offset, column, 1)
    for position in range(11):
        faults.cell(subarray(3, 0), 100 + position, 10 + position, 1)

    registers = {
        "GLOBAL_ROW[0][0]": 0x11E,
        "LOCAL_COLUMN[0]": 0x25,
        "LOCAL_COLUMN[1]": 0x29,
        "GLOBAL_ROW[1][0]": 0x164,
        "GLOBAL_ROW[1][1]": 0x16E,
        "LOCAL_COLUMN[6]": 0x26,
        "LOCAL_COLUMN[7]": 0x27,
        "GLOBAL_ROW[2][0]": 0x146,
        "LOCAL_COLUMN[10]": 0x31,
        "LOCAL_COLUMN[11]": 0x3C,
        "GLOBAL_ROW[3][0]": 0,
    }
    return Case("global_sparse_covered", faults, [1, 1, 1, 0], [0, 0, 0, 0], registers)


# SPARE-ROW CASES
# Faults in spare-row flops, which only a testbench that reaches the flops can plant

def spare_rows():
    faults = FaultMap()

    # Domain 0: the local row of subarray 1 is bad, so its wordline takes a global row
    faults.local_spare_row(1, 0, 1)
    faults.wordline(1, 44, 0)

    # Domain 1: global row 0 is bad, so a row in two subarrays takes global row 1
    faults.global_spare_row(1, 0, 127, 0)
    faults.wordline(subarray(1, 0), 90, 1)
    faults.wordline(subarray(1, 1), 90, 1)

    # Domain 2: no usable spare row is left for a wordline
    faults.local_spare_row(8, 31, 0)
    faults.global_spare_row(2, 0, 5, 1)
    faults.global_spare_row(2, 1, 81, 0)
    faults.wordline(8, 3, 1)

    # Domain 3: two local rows and global row 1 bad, with rows that would have used them
    faults.local_spare_row(12, 16, 0)
    faults.local_spare_row(13, 9, 1)
    faults.global_spare_row(3, 1, 40, 1)
    faults.wordline(12, 200, 1)
    for index, row, column, value in ((1, 7, 3, 1), (2, 7, 9, 1), (1, 50, 1, 0), (1, 50, 2, 0)):
        faults.cell(subarray(3, index), row, column, value)

    registers = {
        "LOCAL_ROW[1]": 0,
        "GLOBAL_ROW[0][0]": 0x12C,
        "GLOBAL_ROW[1][0]": 0,
        "GLOBAL_ROW[1][1]": 0x15A,
        "GLOBAL_ROW[3][0]": 0x1C8,
        "GLOBAL_ROW[3][1]": 0,
        "LOCAL_COLUMN[13]": 0x2123,
        "GLOBAL_COLUMN[3][0]": 0xA2,
        "SPARE_ROW_BAD": 0xB43102,
    }
    return Case("spare_rows", faults, [1, 1, 0, 1], [0, 0, 0, 0], registers)


def spare_rows_every():
    faults = FaultMap()

    # One stuck bit in each of the 24 spare rows, at a different position in each
    for index in range(16):
        faults.local_spare_row(index, 7 * index % 32, index % 2)
    for domain in range(4):
        for spare in range(2):
            faults.global_spare_row(domain, spare, (37 * (2 * domain + spare) + 11) % 128, (domain + spare) % 2)

    # Column repairs still work, a must-repair row does not, a global-sparse row falls to columns
    faults.bitline(2, 17, 0)
    faults.cell(5, 100, 4, 1)
    faults.wordline(10, 66, 0)
    faults.cell(12, 9, 1, 1)
    faults.cell(15, 9, 2, 1)

    registers = {
        "LOCAL_COLUMN[2]": 0x31,
        "LOCAL_COLUMN[5]": 0x24,
        "LOCAL_COLUMN[12]": 0x21,
        "LOCAL_COLUMN[15]": 0x22,
        "SPARE_ROW_BAD": 0xFFFFFF,
    }
    return Case("spare_rows_every", faults, [1, 1, 0, 1], [0, 0, 0, 0], registers)


CASES = (
    clean,
    single_cells,
    local_sparse,
    global_sparse,
    wordline,
    wordline_beside_single,
    bitline,
    store_overflow,
    unrepairable,
    spare_columns,
    wordline_spare_columns,
    dependent_column,
    multi_subarray_row,
    dependent_row,
    late_entries,
    full_dependents,
    global_sparse_line_entry,
    global_sparse_covered,
)

SPARE_ROW_CASES = (
    spare_rows,
    spare_rows_every,
)


def all_cases():
    return [build() for build in CASES]


def spare_row_cases():
    return [build() for build in SPARE_ROW_CASES]
