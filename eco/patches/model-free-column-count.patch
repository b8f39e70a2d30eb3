ECO revision of the reference model: a free global column count per domain store (8 at a test start,
one less, down to 0, for each must-repair column beyond a subarray's two local columns) and a row limit
of 2 plus that count. The revision is chosen with package.load(revision=...) and with
generate_cases.py --revision, whose default here is the ECO revision. The ECO cases are in
model/eco_cases.py and their unit tests in model/test_model.py.

--- a/model/cases.py
+++ b/model/cases.py
@@ -2,12 +2,20 @@
 
 
 class Case:
-    def __init__(self, name, faults, repairable, overflow, registers=None):
+    def __init__(self, name, faults, repairable, overflow, registers=None, eco=None):
         self.name = name
         self.faults = faults
         self.repairable = repairable         # per domain, domain 0 first
         self.overflow = overflow
         self.registers = registers or {}     # register name -> value worked out by hand
+        self.eco = eco or {}                 # what the ECO revision changes: repairable, overflow, registers
+
+    def outcome(self, parameters):
+        if not parameters.eco:
+            return self.repairable, self.overflow, self.registers
+        registers = dict(self.registers)
+        registers.update(self.eco.get("registers", {}))
+        return self.eco.get("repairable", self.repairable), self.eco.get("overflow", self.overflow), registers
 
 
 def subarray(domain, index):
--- a/model/eco_cases.py
+++ b/model/eco_cases.py
@@ -0,0 +1,254 @@
+from cases import Case, column_segment, subarray
+from faults import FaultMap
+
+
+# ECO CASES
+# A row that is not must-repair is covered by local columns, global columns and a global row in the
+# analyzer's last step, while a must-repair row takes a spare row in its first. A wordline in the same
+# subarray holds the local row, so that the two readings give different registers.
+
+def eco_repeat_row():
+    faults = FaultMap()
+    taken_columns = (3, 9, 14, 22, 27)
+
+    # Domain 0: row 5 stores eight fails, then three global columns are taken in subarray 1
+    for column in range(8):
+        faults.cell(subarray(0, 0), 5, column, 1)
+    faults.wordline(subarray(0, 0), 200, 0)
+    for position, column in enumerate(taken_columns):
+        column_segment(faults, subarray(0, 1), column, 20 + 6 * position, 1, length=4)
+
+    # Domain 1: the same with seven fails, which stay within the lowered limit
+    for column in range(7):
+        faults.cell(subarray(1, 0), 5, column, 1)
+    faults.wordline(subarray(1, 0), 200, 0)
+    for position, column in enumerate(taken_columns):
+        column_segment(faults, subarray(1, 1), column, 20 + 6 * position, 1, length=4)
+
+    # Domain 2: row 60 held only by dependents of column leaders
+    for position in range(8):
+        faults.cell(subarray(2, 0), 30 + position, 2 * position, 1)
+        faults.cell(subarray(2, 0), 60, 2 * position, 1)
+    for position, column in enumerate(taken_columns):
+        column_segment(faults, subarray(2, 2), column, 100 + 6 * position, 1, length=4)
+
+    # Domain 3: one global column taken in each of three subarrays
+    for position in range(8):
+        faults.cell(subarray(3, 0), 5, 3 * position, 1)
+    faults.wordline(subarray(3, 0), 200, 0)
+    for index in (1, 2, 3):
+        for position, column in enumerate((1, 8, 30)):
+            column_segment(faults, subarray(3, index), column, 5 + 15 * index + 5 * position, 1, length=4)
+
+    registers = {
+        "LOCAL_ROW[0]": 0x1C8,
+        "GLOBAL_ROW[0][0]": 0x105,
+        "LOCAL_ROW[4]": 0x1C8,
+        "GLOBAL_ROW[1][0]": 0,
+        "LOCAL_ROW[8]": 0x120,
+        "GLOBAL_ROW[2][0]": 0x13C,
+        "LOCAL_ROW[12]": 0x1C8,
+        "GLOBAL_ROW[3][0]": 0x105,
+    }
+    eco = {
+        "registers": {
+            "LOCAL_ROW[0]": 0x105,
+            "GLOBAL_ROW[0][0]": 0x1C8,
+            "LOCAL_COLUMN[0]": 0,
+            "LOCAL_ROW[8]": 0x13C,
+            "GLOBAL_ROW[2][0]": 0x125,
+            "LOCAL_ROW[12]": 0x105,
+            "GLOBAL_ROW[3][0]": 0x1C8,
+        },
+    }
+    return Case("eco_repeat_row", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers, eco)
+
+
+def eco_saturation():
+    faults = FaultMap()
+
+    # Domain 0: row 5 reaches the limit with the fail that takes the first global column (5, 9), and its
+    # other columns then take the rest
+    for column in range(9):
+        faults.cell(subarray(0, 0), 5, column, 1)
+    faults.cell(subarray(0, 0), 5, 9, 0)
+    for position, column in enumerate((0, 1, 9)):
+        column_segment(faults, subarray(0, 0), column, 20 + 3 * position, 1, length=3)
+    for column in range(2, 9):
+        column_segment(faults, subarray(0, 0), column, 30 + 3 * column, 0, length=3)
+    faults.wordline(subarray(0, 1), 200, 0)
+    for column in (1, 2, 3):
+        faults.cell(subarray(0, 1), 210, column, 0)
+
+    # Domain 1: thirteen must-repair columns in one subarray, then a row of twenty. A count that wrapped
+    # below 0 would leave a limit of 15 or more, and the row would overflow the dependents.
+    for position in range(13):
+        column_segment(faults, subarray(1, 0), 2 * position, 10 + 4 * position, 1, length=4)
+    for column in range(20):
+        faults.cell(subarray(1, 1), 100, column, 1)
+
+    # Domain 2: global columns taken in three subarrays
+    columns = ((0, 5, 10, 15, 20), (1, 6, 11, 16, 21), (2, 7, 12, 17))
+    for index, chosen in enumerate(columns):
+        for position, column in enumerate(chosen):
+            column_segment(faults, subarray(2, index), column, 10 + 20 * index + 4 * position, 1, length=4)
+    faults.wordline(subarray(2, 3), 200, 0)
+    for column in (4, 5, 6):
+        faults.cell(subarray(2, 3), 210, column, 0)
+
+    # Domain 3: the third must-repair column held only by dependents
+    column_segment(faults, subarray(3, 0), 20, 10, 1, length=4)
+    column_segment(faults, subarray(3, 0), 21, 14, 1, length=4)
+    for position in range(4):
+        faults.cell(subarray(3, 0), 30 + position, position, 1)
+        faults.cell(subarray(3, 0), 30 + position, 9, 1)
+    faults.wordline(subarray(3, 1), 50, 1)
+    for position in range(10):
+        faults.cell(subarray(3, 1), 100, 3 * position, 1)
+
+    registers = {
+        "LOCAL_ROW[0]": 0,
+        "LOCAL_COLUMN[0]": 0x2120,
+        "GLOBAL_COLUMN[0][0]": 0x89,
+        "LOCAL_ROW[1]": 0x1C8,
+        "LOCAL_COLUMN[1]": 0x2221,
+        "GLOBAL_ROW[0][0]": 0x1D2,
+        "LOCAL_ROW[11]": 0x1C8,
+        "LOCAL_COLUMN[11]": 0x2524,
+        "GLOBAL_ROW[2][0]": 0x1D2,
+        "LOCAL_COLUMN[12]": 0x3534,
+        "GLOBAL_COLUMN[3][0]": 0x89,
+        "LOCAL_ROW[13]": 0x132,
+        "LOCAL_COLUMN[13]": 0x2023,
+        "GLOBAL_ROW[3][0]": 0x164,
+    }
+    eco = {
+        "registers": {
+            "LOCAL_COLUMN[1]": 0,
+            "LOCAL_COLUMN[11]": 0,
+            "LOCAL_COLUMN[13]": 0,
+        },
+    }
+    return Case("eco_saturation", faults, [1, 0, 1, 1], [0, 0, 0, 0], registers, eco)
+
+
+def eco_restart():
+    faults = FaultMap()
+
+    # Domain 0: ten fails on row 40 beside a wordline on row 20
+    faults.wordline(subarray(0, 0), 20, 1)
+    for position in range(10):
+        faults.cell(subarray(0, 0), 40, 3 * position, 1)
+
+    # Domain 1: the same stuck at 0
+    faults.wordline(subarray(1, 1), 20, 0)
+    for position in range(10):
+        faults.cell(subarray(1, 1), 40, 31 - 3 * position, 0)
+
+    # Domain 2: row 80 held only by dependents of column leaders
+    faults.wordline(subarray(2, 2), 5, 1)
+    for position in range(10):
+        faults.cell(subarray(2, 2), 10 + position, 3 * position, 1)
+        faults.cell(subarray(2, 2), 80, 3 * position, 1)
+
+    # Domain 3: ten neighbouring columns
+    faults.wordline(subarray(3, 3), 3, 1)
+    for column in range(20, 30):
+        faults.cell(subarray(3, 3), 90, column, 1)
+
+    registers = {
+        "LOCAL_ROW[0]": 0x114,
+        "LOCAL_COLUMN[0]": 0x2023,
+        "GLOBAL_ROW[0][0]": 0,
+        "LOCAL_ROW[5]": 0x114,
+        "GLOBAL_ROW[1][0]": 0,
+        "LOCAL_ROW[10]": 0x105,
+        "GLOBAL_ROW[2][0]": 0,
+        "LOCAL_ROW[15]": 0x103,
+        "LOCAL_COLUMN[15]": 0x3534,
+        "GLOBAL_COLUMN[3][0]": 0xF6,
+        "GLOBAL_ROW[3][0]": 0,
+    }
+    return Case("eco_restart", faults, [1, 1, 1, 1], [0, 0, 0, 0], registers)
+
+
+def eco_outcome():
+    faults = FaultMap()
+    taken_columns = (3, 9, 14, 22, 27)
+
+    # Domain 0: the base revision covers row 5 too late, after the global-sparse rows took the global rows
+    for column in range(8):
+        faults.cell(subarray(0, 0), 5, column, 1)
+    faults.wordline(subarray(0, 0), 200, 0)
+    for position, column in enumerate(taken_columns):
+        column_segment(faults, subarray(0, 1), column, 20 + 6 * position, 1, length=4)
+    for row, column in ((100, 4), (101, 6)):
+        faults.cell(subarray(0, 2), row, column, 1)
+        faults.cell(subarray(0, 3), row, column + 1, 1)
+
+    # Domain 1: row 5 turns must-repair in a subarray whose three spare rows are taken
+    for column in range(8):
+        faults.cell(subarray(1, 0), 5, column, 1)
+    for column in range(5):
+        column_segment(faults, subarray(1, 0), column, 20 + 3 * column, 1, length=3)
+    for row, first in ((200, 10), (201, 21), (202, 10)):
+        for column in range(first, first + 11):
+            faults.cell(subarray(1, 0), row, column, 0)
+
+    # Domain 2: row 100 passes the lowered limit with a new fail
+    for position, column in enumerate(taken_columns):
+        column_segment(faults, subarray(2, 1), column, 10 + 4 * position, 1, length=4)
+    for position in range(8):
+        faults.cell(subarray(2, 0), 100, 4 * position, 1)
+    faults.wordline(subarray(2, 0), 200, 0)
+
+    # Domain 3: two bad global columns leave the limit at 10
+    for row in (10, 11):
+        faults.global_cell(row, 24, 1)
+        faults.global_cell(row, 25, 0)
+    faults.wordline(subarray(3, 0), 50, 1)
+    for position in range(10):
+        faults.cell(subarray(3, 0), 100, 3 * position + 1, 1)
+
+    registers = {
+        "LOCAL_ROW[4]": 0x1C8,
+        "GLOBAL_ROW[1][0]": 0x1C9,
+        "GLOBAL_ROW[1][1]": 0x1CA,
+        "GLOBAL_COLUMN[1][5]": 0x87,
+        "LOCAL_ROW[8]": 0x1C8,
+        "GLOBAL_ROW[2][0]": 0x164,
+        "LOCAL_COLUMN[8]": 0x2420,
+        "LOCAL_ROW[12]": 0x132,
+        "GLOBAL_ROW[3][0]": 0x164,
+        "GLOBAL_COLUMN_BAD": 0x0300_0000,
+    }
+    eco = {
+        "repairable": [1, 0, 1, 1],
+        "registers": {
+            "LOCAL_ROW[0]": 0x105,
+            "GLOBAL_ROW[0][0]": 0x1C8,
+            "GLOBAL_ROW[0][1]": 0x164,
+            "LOCAL_COLUMN[2]": 0x26,
+            "LOCAL_COLUMN[3]": 0x27,
+            "LOCAL_ROW[4]": 0,
+            "GLOBAL_ROW[1][0]": 0,
+            "GLOBAL_ROW[1][1]": 0,
+            "GLOBAL_COLUMN[1][5]": 0,
+            "LOCAL_ROW[8]": 0x164,
+            "GLOBAL_ROW[2][0]": 0x1C8,
+            "LOCAL_COLUMN[8]": 0,
+        },
+    }
+    return Case("eco_outcome", faults, [0, 1, 1, 1], [0, 0, 0, 0], registers, eco)
+
+
+ECO_CASES = (
+    eco_repeat_row,
+    eco_saturation,
+    eco_restart,
+    eco_outcome,
+)
+
+
+def eco_cases():
+    return [build() for build in ECO_CASES]
--- a/model/fail_store.py
+++ b/model/fail_store.py
@@ -32,8 +32,14 @@
         self.leading = [None] * self.parameters.LEADING_ENTRIES
         self.dependent = [None] * self.parameters.DEPENDENT_ENTRIES
         self.must_repair_column_count = [0] * self.parameters.SUBARRAYS_PER_DOMAIN
+        self.free_global_columns = self.parameters.GLOBAL_COLUMNS
         self.overflow = False
 
+    def row_limit(self):
+        if self.parameters.eco:
+            return self.parameters.LOCAL_COLUMNS + self.free_global_columns
+        return self.parameters.ROW_LIMIT
+
     # VIEWS
 
     def resolve(self, entry):
@@ -114,8 +120,8 @@
         row_total = min(row_total, self.row_maximum)
         column_total = min(column_total, self.column_maximum)
 
-        # Threshold block
-        new_row_must_repair = row_total > parameters.ROW_LIMIT
+        # Threshold block, on the free count as it stood before this fail
+        new_row_must_repair = row_total > self.row_limit()
         new_column_must_repair = column_total > parameters.COLUMN_LIMIT
 
         # Count updates
@@ -138,6 +144,8 @@
                 self.leading[column_owner].must_repair_column = True
             count = self.must_repair_column_count[subarray]
             self.must_repair_column_count[subarray] = min(count + 1, 3)
+            if count >= self.parameters.LOCAL_COLUMNS:
+                self.free_global_columns = max(self.free_global_columns - 1, 0)
             for index in on_column:
                 self.dependent[index] = None
 
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -5,6 +5,7 @@
 import analyzer
 import parameters as package
 from cases import all_cases, spare_row_cases
+from eco_cases import eco_cases
 from faults import GLOBAL_MACRO
 from registers import register_names
 from tile import MARCH_PIPELINE, repair_misses, run_test
@@ -27,15 +28,16 @@
     if len(case.faults.cells) > MAXIMUM_FAULTS:
         problems.append(f"{len(case.faults.cells)} faults, more than {MAXIMUM_FAULTS}")
 
+    meant_repairable, meant_overflow, registers = case.outcome(parameters)
     repairable = [domain.repairable for domain in result.domains]
     overflow = [domain.overflow for domain in result.domains]
-    if bits(repairable) != bits(case.repairable):
-        problems.append(f"repairable {bits(repairable)}, meant {bits(case.repairable)}")
-    if bits(overflow) != bits(case.overflow):
-        problems.append(f"overflow {bits(overflow)}, meant {bits(case.overflow)}")
+    if bits(repairable) != bits(meant_repairable):
+        problems.append(f"repairable {bits(repairable)}, meant {bits(meant_repairable)}")
+    if bits(overflow) != bits(meant_overflow):
+        problems.append(f"overflow {bits(overflow)}, meant {bits(meant_overflow)}")
 
     names = register_names(parameters)
-    for name, value in case.registers.items():
+    for name, value in registers.items():
         actual = result.words[names.index(name)]
         if actual != value:
             problems.append(f"{name} reads {actual:#x}, worked out as {value:#x}")
@@ -69,15 +71,18 @@
     parser = argparse.ArgumentParser()
     parser.add_argument("--package", type=Path, default=package.PACKAGE)
     parser.add_argument("--output", type=Path, default=OUTPUT)
+    parser.add_argument("--revision", choices=sorted(package.REVISIONS), default="eco",
+                        help="revision whose row limit gives the expected registers")
     arguments = parser.parse_args()
 
-    parameters = package.load(arguments.package)
-    print(f"DEPENDENT_ENTRIES {parameters.DEPENDENT_ENTRIES} from {arguments.package}")
+    parameters = package.load(arguments.package, arguments.revision)
+    print(f"DEPENDENT_ENTRIES {parameters.DEPENDENT_ENTRIES} from {arguments.package}, "
+          f"{arguments.revision} revision (REVISION {parameters.REVISION:08x})")
     print("case                      per domain 0/1/2/3; entries are leading+dependent; test cycles estimated")
 
     files = {}
     problems = []
-    indexes = {"index.txt": all_cases(), "spare_row_index.txt": spare_row_cases()}
+    indexes = {"index.txt": all_cases() + eco_cases(), "spare_row_index.txt": spare_row_cases()}
     for index, cases in indexes.items():
         for case in cases:
             result = run_test(parameters, case.faults)
@@ -113,7 +118,8 @@
         (output / name).write_text(text)
     for index, cases in indexes.items():
         (output / index).write_text("".join(f"{case.name}\n" for case in cases))
-    print(f"wrote {len(files)} files, {' and '.join(indexes)} to {output}")
+    (output / "revision.hex").write_text(hex_text([parameters.REVISION]))
+    print(f"wrote {len(files)} files, {' and '.join(indexes)} and revision.hex to {output}")
     return 0
 
 
--- a/model/parameters.py
+++ b/model/parameters.py
@@ -5,6 +5,11 @@
 REPOSITORY = Path(__file__).resolve().parents[1]
 PACKAGE = REPOSITORY / "rtl" / "bira_pkg.sv"
 
+# REVISION register values
+BASE_REVISION = 0x0001_0000
+ECO_REVISION = 0x0001_0001
+REVISIONS = {"base": BASE_REVISION, "eco": ECO_REVISION}
+
 REQUIRED = (
     "LINES",
     "DATA_COLUMNS",
@@ -40,6 +45,10 @@
         values.update(changes)
         return Parameters(values)
 
+    @property
+    def eco(self):
+        return self.REVISION == ECO_REVISION
+
 
 def evaluate(text, known):
     def walk(node):
@@ -56,7 +65,7 @@
     return walk(ast.parse(text.strip(), mode="eval"))
 
 
-def load(path=PACKAGE):
+def load(path=PACKAGE, revision="base"):
     text = Path(path).read_text()
     text = re.sub(r"//[^\n]*", "", text)
     values = {}
@@ -67,4 +76,6 @@
     if missing:
         raise ValueError(f"{path}: missing localparam {', '.join(missing)}")
 
+    # The package's own REVISION is a logic vector and is not read, so the revision is chosen here
+    values["REVISION"] = REVISIONS[revision]
     return Parameters(values)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,6 +4,7 @@
 
 import analyzer
 import cases
+import eco_cases
 import march
 import parameters as package
 import tile
@@ -14,6 +15,7 @@
 from tile import repair_misses, run_test
 
 PARAMETERS = package.load()
+ECO = package.load(revision="eco")
 NAMES = register_names(PARAMETERS)
 TESTS = []
 
@@ -474,6 +476,198 @@
     assert analyzer.worst_case_domain_cycles(PARAMETERS.replaced(DEPENDENT_ENTRIES=40)) <= 256
 
 
+# ECO FREE COLUMN COUNT
+
+def must_repair_columns(store, subarray, columns, first_row):
+    for position, column in enumerate(columns):
+        for row in range(4):
+            store.insert(subarray, first_row + 4 * position + row, column)
+
+
+@test
+def revision_values():
+    assert PARAMETERS.REVISION == 0x0001_0000 and not PARAMETERS.eco
+    assert ECO.REVISION == 0x0001_0001 and ECO.eco
+    assert ECO.values == dict(PARAMETERS.values, REVISION=0x0001_0001)
+
+
+@test
+def free_count_is_set_by_a_test_start():
+    store = FailStore(ECO)
+    assert store.free_global_columns == 8 and store.row_limit() == 10
+    must_repair_columns(store, 0, range(5), 100)
+    assert store.free_global_columns == 5
+    store.clear()
+    assert store.free_global_columns == 8 and store.row_limit() == 10
+    assert store.must_repair_column_count == [0, 0, 0, 0]
+
+
+@test
+def free_count_drops_from_the_third_must_repair_column_of_a_subarray():
+    store = FailStore(ECO)
+    frees = []
+    for column in range(4):
+        must_repair_columns(store, 1, [column], 10 + 4 * column)
+        frees.append(store.free_global_columns)
+    assert frees == [8, 8, 7, 6]
+    assert store.must_repair_column_count == [0, 3, 0, 0]
+
+    # Other subarrays take their own local columns first
+    must_repair_columns(store, 2, [0, 1], 60)
+    must_repair_columns(store, 3, [0], 80)
+    assert store.free_global_columns == 6
+    must_repair_columns(store, 2, [2], 90)
+    assert store.free_global_columns == 5
+
+    # A column held only by dependents gets a line entry and counts the same
+    for row, column in ((1, 11), (1, 19), (2, 12), (2, 19), (3, 13), (3, 19), (4, 14), (4, 19)):
+        store.insert(1, 120 + row, column)
+    assert leaders(store)[-1] == (1, 124, 19, False, True)
+    assert store.free_global_columns == 4
+
+    # Fails that complete no must-repair column leave the count alone
+    store.insert(0, 200, 5)
+    store.insert(0, 201, 5)
+    assert store.free_global_columns == 4
+
+
+@test
+def free_count_saturates_at_zero():
+    store = FailStore(ECO)
+    frees = []
+    for column in range(12):
+        must_repair_columns(store, 0, [column], 4 * column)
+        frees.append(store.free_global_columns)
+    assert frees == [8, 8, 7, 6, 5, 4, 3, 2, 1, 0, 0, 0]
+    assert store.must_repair_column_count == [3, 0, 0, 0]
+    assert store.row_limit() == 2
+
+    for column in (20, 21):
+        store.insert(1, 100, column)
+    assert not store.leading[12].must_repair_row
+    store.insert(1, 100, 22)
+    assert store.leading[12].must_repair_row
+
+
+@test
+def limit_compare_takes_the_count_before_the_fail():
+    store = FailStore(ECO)
+    must_repair_columns(store, 0, [20, 21], 100)
+    for column in range(9):
+        store.insert(0, 5, column)
+    for row in (110, 111, 112):
+        store.insert(0, row, 9)
+    row_owner = store.leading[2]
+    assert (row_owner.row, row_owner.row_count, store.free_global_columns) == (5, 9, 8)
+
+    # The tenth fail is within 2 + 8 although it takes a global column and leaves 7 free
+    assert store.insert(0, 5, 9) == "covered_by_line"
+    assert store.free_global_columns == 7
+    assert row_owner.row_count == 10 and not row_owner.must_repair_row
+
+    # A repeat on the row is compared with the new limit
+    assert store.insert(0, 5, 3) == "repeat"
+    assert row_owner.must_repair_row
+    assert [entry for _, entry in store.valid_dependent() if entry.leader == 2] == []
+
+
+@test
+def repeat_turns_a_row_must_repair_after_the_limit_falls():
+    for parameters, flagged in ((PARAMETERS, False), (ECO, True)):
+        store = FailStore(parameters)
+        for column in range(8):
+            store.insert(0, 5, column)
+        must_repair_columns(store, 1, range(5), 20)
+        assert store.free_global_columns == 5
+        assert not store.leading[0].must_repair_row
+        assert store.insert(0, 5, 6) == "repeat"
+        assert store.leading[0].row_count == 8
+        assert store.leading[0].must_repair_row == flagged
+
+
+@test
+def row_at_the_lowered_limit_stays():
+    store = FailStore(ECO)
+    for column in range(7):
+        store.insert(0, 5, column)
+    must_repair_columns(store, 1, range(5), 20)
+    assert store.insert(0, 5, 6) == "repeat"
+    assert not store.leading[0].must_repair_row
+
+
+@test
+def repeat_on_a_row_of_dependents_gets_a_line_entry():
+    store = FailStore(ECO)
+    for position in range(8):
+        store.insert(0, 30 + position, 2 * position)
+    for position in range(8):
+        assert store.insert(0, 60, 2 * position) == "dependent"
+    must_repair_columns(store, 2, range(5), 100)
+    assert store.free_global_columns == 5
+    assert store.insert(0, 60, 4) == "row_line"
+    assert leaders(store)[-1] == (0, 60, 4, True, False)
+    line = store.valid_leading()[-1][1]
+    assert line.row_count == 8 and line.must_repair_row
+    assert all(store.resolve(entry)[1] != 60 for _, entry in store.valid_dependent())
+
+
+@test
+def base_revision_keeps_the_limit_at_ten():
+    store = FailStore(PARAMETERS)
+    must_repair_columns(store, 0, range(12), 0)
+    assert store.row_limit() == 10
+    for column in range(10):
+        store.insert(1, 100, column)
+    assert not store.leading[12].must_repair_row
+
+
+@test
+def eco_changes_only_the_eco_cases():
+    changed = []
+    for case in cases.all_cases() + cases.spare_row_cases() + eco_cases.eco_cases():
+        if run_test(PARAMETERS, case.faults).words != run_test(ECO, case.faults).words:
+            changed.append(case.name)
+    assert changed == ["eco_repeat_row", "eco_saturation", "eco_outcome"], changed
+
+
+@test
+def outcome_case_is_repairable_in_one_revision_only():
+    faults = eco_cases.eco_outcome().faults
+    base = run_test(PARAMETERS, faults)
+    eco = run_test(ECO, faults)
+    assert [domain.repairable for domain in base.domains] == [False, True, True, True]
+    assert [domain.repairable for domain in eco.domains] == [True, False, True, True]
+    assert base.domains[0].analysis.reason == "no spare for fail (0, 5, 7)"
+    assert eco.domains[1].analysis.reason == "no spare row for must-repair row 202 in subarray 0"
+
+
+@test
+def saturation_case_ends_with_no_free_column():
+    result = run_test(ECO, eco_cases.eco_saturation().faults)
+    assert [domain.store.free_global_columns for domain in result.domains] == [0, 0, 0, 7]
+    assert not result.domains[1].repairable and not result.domains[1].overflow
+
+
+@test
+def restart_case_needs_the_count_set_by_the_test_start():
+    faults = eco_cases.eco_restart().faults
+    expected = run_test(ECO, faults).words
+    clear = FailStore.clear
+    for left in (0, 7):
+        def clear_keeping(store):
+            clear(store)
+            store.free_global_columns = left
+
+        FailStore.clear = clear_keeping
+        try:
+            stale = run_test(ECO, faults).words
+        finally:
+            FailStore.clear = clear
+        for domain in range(4):
+            words = [1 + 4 * domain, 33 + 2 * domain] + list(range(41 + 8 * domain, 49 + 8 * domain))
+            assert any(stale[word] != expected[word] for word in words), (left, domain)
+
+
 # REGISTERS
 
 @test
