import random

GLOBAL_MACRO = 16
LOCAL_SPARE_ROWS = 17       # row field: subarray 0 to 15, column field: bit 0 to 31
GLOBAL_SPARE_ROWS = 18      # row field: 8d + 4k + t for slice t of global row k of domain d


class FaultMap:
    def __init__(self):
        self.cells = {}                      # (macro, row, macro column) -> stuck value

    def add(self, macro, row, column, value, keep_existing=False):
        key = (macro, row, column)
        if key in self.cells:
            if keep_existing:
                return
            raise ValueError(f"cell {key} already has a fault")
        if macro == GLOBAL_MACRO:
            assert 0 <= column < 32 and 0 <= row < 256
        elif macro == LOCAL_SPARE_ROWS:
            assert 0 <= column < 32 and 0 <= row < 16
        elif macro == GLOBAL_SPARE_ROWS:
            assert 0 <= column < 32 and 0 <= row < 32
        else:
            assert 0 <= macro < GLOBAL_MACRO and 0 <= column < 34 and 0 <= row < 256
        assert value in (0, 1)
        self.cells[key] = value

    def cell(self, subarray, row, column, value):
        self.add(subarray, row, column, value)

    def global_cell(self, row, column, value):
        self.add(GLOBAL_MACRO, row, column, value)

    def local_spare_row(self, subarray, bit, value):
        self.add(LOCAL_SPARE_ROWS, subarray, bit, value)

    def global_spare_row(self, domain, spare, bit, value):
        # Bit b of a global row is bit b % 32 of the slice of subarray b // 32 of the domain
        self.add(GLOBAL_SPARE_ROWS, 8 * domain + 4 * spare + bit // 32, bit % 32, value)

    def wordline(self, subarray, row, value, columns=range(32), keep_existing=False):
        for column in columns:
            self.add(subarray, row, column, value, keep_existing)

    def bitline(self, subarray, column, value, rows=range(256), keep_existing=False):
        for row in rows:
            self.add(subarray, row, column, value, keep_existing)

    def by_macro_row(self):
        table = {}
        for (macro, row, column), value in sorted(self.cells.items()):
            table.setdefault((macro, row), []).append((column, value))
        return table

    def words(self):
        return [
            1 << 31 | value << 30 | macro << 24 | row << 16 | column << 8
            for (macro, row, column), value in sorted(self.cells.items())
        ]


class Picker:
    # Only random() is kept stable across Python releases, so every draw goes through it
    def __init__(self, seed):
        self.source = random.Random(seed)

    def below(self, limit):
        return int(self.source.random() * limit)

    def distinct(self, population, count):
        pool = list(population)
        for index in range(len(pool) - 1, 0, -1):
            other = self.below(index + 1)
            pool[index], pool[other] = pool[other], pool[index]
        assert count <= len(pool)
        return pool[:count]
