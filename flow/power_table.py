"""The sign-off's power table of every instance, and the report ending,
shared by the clock report and the buffer report."""

import json
import math
import pathlib


class TableError(ValueError):
    """A power table that can't be read or understood."""


def read_power(path):
    """Cell and total power in W of every instance of the power table, by name."""
    rows = {}
    try:
        table = open(path)
    except OSError as error:
        raise TableError(f"power table {path} can't be read ({error.strerror})")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise TableError(f"power table {path}: header {header} has no instance, cell and total_w columns")
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"power table {path} line {number}: {len(fields)} fields, not {len(header)}")
            try:
                power = float(fields[column])
            except ValueError:
                raise TableError(f"power table {path} line {number}: total_w {fields[column]!r} is not a number")
            if not math.isfinite(power):
                raise TableError(f"power table {path} line {number}: total_w {fields[column]}")
            if fields[0] in rows:
                raise TableError(f"power table {path} line {number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], power)
    if not rows:
        raise TableError(f"power table {path} has no rows")
    return rows


def finish(lines, failures, text_path, json_path, summary):
    """End the report with its result, write it as text and JSON, print the
    text, and give the exit status: 1 if anything failed."""
    if failures:
        lines.append(f"Result: {len(failures)} failed")
        lines += [f"  FAIL  {failure}" for failure in failures]
    else:
        lines.append("Result: passed")
    text = "\n".join(lines) + "\n"
    pathlib.Path(text_path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(text_path).write_text(text)
    summary["failures"] = failures
    pathlib.Path(json_path).write_text(json.dumps(summary, indent=1) + "\n")
    print(text, end="")
    return 1 if failures else 0
