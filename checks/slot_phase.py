#!/usr/bin/env python3
"""Row starts of the four-lane bench by slot phase, from the runs' logs."""

import re
import sys
from pathlib import Path

MIN_BLANK = 16

ROW = re.compile(r"SLOT_PHASE row=(\d+) cycle=(\d+) slot=(\S+) accept=([01]) previous=(\d+) lead=(\d+|none) blank=(\d+|none)$")
END = re.compile(r"SLOT_PHASE end rows=(\d+) transfers=(\d+)$")
TRANSFERS = re.compile(r"\w+: (\d+) transfers \((\d+) wrong\), \d+ rows, \d+ cycles, \d+ errors$")
VERDICT = re.compile(r"BENCH (PASS|FAIL)$")


class CannotRun(Exception):
    pass


def read_runs(folder):
    path = folder / "runs.txt"
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    runs = [line.strip() for line in path.read_text().splitlines()]
    runs = [run for run in runs if run and not run.startswith("#")]
    if not runs:
        raise CannotRun(f"{path} lists no run")
    return runs


def read_log(path):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    result = {"slot 0": 0, "slot 1": 0, "other": 0, "none": 0, "leads": set()}
    numbers = []
    end = transfers = verdict = None
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path}:{line_number}"
        if line.startswith("SLOT_PHASE "):
            row = ROW.match(line)
            if row:
                number, _, slot, _, _, lead, blank = row.groups()
                if slot not in ("0", "1"):
                    raise CannotRun(f"{where}: the feeders' slot bits differ ({slot})")
                numbers.append(int(number))
                if blank == "none":
                    result["none"] += 1
                elif int(blank) == MIN_BLANK:
                    result[f"slot {slot}"] += 1
                    result["leads"].add(int(lead))
                else:
                    result["other"] += 1
            elif END.match(line):
                end = [int(value) for value in END.match(line).groups()]
            else:
                raise CannotRun(f"{where}: unparsed monitor line '{line}'")
        elif TRANSFERS.match(line):
            transfers = [int(value) for value in TRANSFERS.match(line).groups()]
        elif VERDICT.match(line):
            verdict = VERDICT.match(line).group(1)

    if end is None:
        raise CannotRun(f"{path} has no monitor end line")
    if transfers is None:
        raise CannotRun(f"{path} has no transfer count")
    if verdict is None:
        raise CannotRun(f"{path} has no BENCH PASS or BENCH FAIL line")
    if sorted(numbers) != list(range(end[0])):
        raise CannotRun(f"{path}: {len(numbers)} row lines for {end[0]} row starts")

    result["transfers"], result["wrong"] = transfers
    result["design transfers"] = end[1]
    result["bench"] = verdict
    return result


# A run counts only when the bench passed and its transfer count equals the transfers
# seen at pix_valid. Runs that check part of their pixels outside the stream check, or
# not at all, then drop out.
def checked(result):
    return (result["bench"] == "PASS" and result["wrong"] == 0 and result["transfers"] > 0
            and result["transfers"] == result["design transfers"])


def print_table(runs, results):
    width = max(len(run) for run in runs) + 2
    print(f"{'':{width}}{'minimum blanking':>16}  {'other':>6}  {'no':>6}  {'lead':>5}  {'bench':>5}  "
          f"{'transfers':>9}  {'wrong':>5}  {'at pix_valid':>12}")
    print(f"{'run':{width}}{'slot 0':>7}  {'slot 1':>7}  {'blank':>6}  {'blank':>6}  {'':>5}  {'':>5}  "
          f"{'':>9}  {'':>5}  {'':>12}")
    for run in runs:
        result = results[run]
        leads = ",".join(str(lead) for lead in sorted(result["leads"])) or "-"
        print(f"{run:{width}}{result['slot 0']:>7}  {result['slot 1']:>7}  {result['other']:>6}  "
              f"{result['none']:>6}  {leads:>5}  {result['bench']:>5}  {result['transfers']:>9}  "
              f"{result['wrong']:>5}  {result['design transfers']:>12}")


def verdict(runs, results):
    clean = [run for run in runs if checked(results[run])]
    both = [run for run in clean if results[run]["slot 0"] and results[run]["slot 1"]]
    if both:
        print(f"PASS slot-phase: rows at minimum blanking in slot phases 0 and 1, every pixel checked and "
              f"right, in {', '.join(both)}")
        return True

    if not clean:
        reason = "no run passed the bench with every pixel checked and right"
    else:
        phase_0 = [run for run in clean if results[run]["slot 0"]]
        phase_1 = [run for run in clean if results[run]["slot 1"]]
        if phase_0 and phase_1:
            reason = (f"slot phase 0 at minimum blanking only in {', '.join(phase_0)} and phase 1 only in "
                      f"{', '.join(phase_1)}, never both in one run")
        elif phase_0 or phase_1:
            missing = 1 if phase_0 else 0
            reason = (f"no run with every pixel checked and right has a row at minimum blanking in slot "
                      f"phase {missing}")
        else:
            reason = "no run with every pixel checked and right has a row at minimum blanking"
    print(f"FAIL slot-phase: {reason}")
    return False


def main():
    if len(sys.argv) != 2:
        print("usage: slot_phase.py LOG_FOLDER")
        sys.exit(2)
    folder = Path(sys.argv[1])
    try:
        runs = read_runs(folder)
        results = {run: read_log(folder / f"{run.replace('+', '').replace(' ', ',')}.log") for run in runs}
    except CannotRun as reason:
        print(f"slot-phase could not run: {reason}")
        sys.exit(2)
    except OSError as error:
        print(f"slot-phase could not run: {error}")
        sys.exit(2)
    print_table(runs, results)
    sys.exit(0 if verdict(runs, results) else 1)


if __name__ == "__main__":
    main()
