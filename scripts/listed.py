"""Rows of signoff/pending that the project's own scripts answer to."""

import fnmatch
import os

def read_rows(path):
    """{key: reason} of the rows for these scripts, whose keys have no colon."""
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def is_listed(rows, key):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in rows)


def verdict(rows, misses):
    """Print each miss as listed or not, and return the exit code."""
    open_misses = 0
    for key, text in misses:
        if is_listed(rows, key):
            print(f"MISS  {key}  {text} (listed)")
        else:
            print(f"FAIL  {key}  {text}")
            open_misses += 1
    return 1 if open_misses else 0
