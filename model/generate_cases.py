import argparse
import sys
from pathlib import Path

import analyzer
import parameters as package
from cases import all_cases, spare_row_cases
from faults import GLOBAL_MACRO
from registers import register_names
from tile import MARCH_PIPELINE, repair_misses, run_test

OUTPUT = package.REPOSITORY / "tests" / "cases"
MAXIMUM_FAULTS = 2048
ANALYZER_BUDGET = 256


def hex_text(words):
    return "".join(f"{word:08x}\n" for word in words)


def bits(values):
    return "".join(str(int(value)) for value in values)


def problems_of(parameters, case, result):
    problems = []
    if len(case.faults.cells) > MAXIMUM_FAULTS:
        problems.append(f"{len(case.faults.cells)} faults, more than {MAXIMUM_FAULTS}")

    repairable = [domain.repairable for domain in result.domains]
    overflow = [domain.overflow for domain in result.domains]
    if bits(repairable) != bits(case.repairable):
        problems.append(f"repairable {bits(repairable)}, meant {bits(case.repairable)}")
    if bits(overflow) != bits(case.overflow):
        problems.append(f"overflow {bits(overflow)}, meant {bits(case.overflow)}")

    names = register_names(parameters)
    for name, value in case.registers.items():
        actual = result.words[names.index(name)]
        if actual != value:
            problems.append(f"{name} reads {actual:#x}, worked out as {value:#x}")

    for number, domain in enumerate(result.domains):
        if domain.analysis.cycles > ANALYZER_BUDGET:
            problems.append(f"domain {number} analysis takes {domain.analysis.cycles} cycles")
        if domain.repairable:
            misses = repair_misses(parameters, case.faults, number, domain.allocation)
            if misses:
                problems.append(f"domain {number} reported repairable, still reads faulty cells {misses[:4]}")

    return [f"{case.name}: {problem}" for problem in problems]


def summary(case, result):
    domains = result.domains
    fails = "/".join(str(domain.fails) for domain in domains)
    entries = "/".join(
        f"{len(domain.store.valid_leading())}+{len(domain.store.valid_dependent())}" for domain in domains
    )
    return (
        f"{case.name:<25} faults {len(case.faults.cells):4}  fails {fails:<17} "
        f"entries {entries:<19} repairable {bits(domain.repairable for domain in domains)}  "
        f"overflow {bits(domain.overflow for domain in domains)}  "
        f"analyzer {result.analyzer_cycles:3}  test ~{result.test_cycles}"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=Path, default=package.PACKAGE)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    parameters = package.load(arguments.package)
    print(f"DEPENDENT_ENTRIES {parameters.DEPENDENT_ENTRIES} from {arguments.package}")
    print("case                      per domain 0/1/2/3; entries are leading+dependent; test cycles estimated")

    files = {}
    problems = []
    indexes = {"index.txt": all_cases(), "spare_row_index.txt": spare_row_cases()}
    for index, cases in indexes.items():
        for case in cases:
            result = run_test(parameters, case.faults)
            problems += problems_of(parameters, case, result)
            # The main testbench plants macro faults only
            spare_rows = [cell for cell in case.faults.cells if cell[0] > GLOBAL_MACRO]
            if index == "index.txt" and spare_rows:
                problems.append(f"{case.name}: {len(spare_rows)} spare-row faults in a case of {index}")
            files[f"{case.name}.faults.hex"] = hex_text(case.faults.words() + [0])
            files[f"{case.name}.expect.hex"] = hex_text(result.words)
            print(summary(case, result))

    clean = run_test(parameters, all_cases()[0].faults)
    print(
        f"figures: {clean.march_operations} march operations; analyzer per domain "
        f"{analyzer.DOMAIN_OVERHEAD} cycles empty, {analyzer.worst_case_domain_cycles(parameters)} "
        f"with a full store; clean tile about {clean.test_cycles} cycles "
        f"({clean.march_operations} + {MARCH_PIPELINE} pipeline + {clean.analyzer_cycles} analysis)"
    )

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("nothing written")
        return 1

    output = arguments.output
    output.mkdir(parents=True, exist_ok=True)
    for stale in list(output.glob("*.faults.hex")) + list(output.glob("*.expect.hex")):
        if stale.name not in files:
            stale.unlink()
    for name, text in files.items():
        (output / name).write_text(text)
    for index, cases in indexes.items():
        (output / index).write_text("".join(f"{case.name}\n" for case in cases))
    print(f"wrote {len(files)} files, {' and '.join(indexes)} to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
