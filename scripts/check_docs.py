#!/usr/bin/env python3
# ============================================================================
# check_docs.py
# Every reStructuredText document parses without a warning
# ============================================================================

"""Parse each document given with docutils and fail on the first warning.

A malformed table, a broken title underline or an unknown role would
otherwise show as raw text to a reader of the rendered page. A missing
docutils module, a missing file or an empty list fails the check.
"""

import argparse
import io
import sys


def check(path, parse):
    """Messages of one document at warning level and above; empty when clean."""
    stream = io.StringIO()
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        return [f"{path}: cannot read: {error}"]
    try:
        parse(text, path, stream)
    except Exception as error:  # docutils raises SystemMessage at the halt level
        stream.write(f"{error}\n")
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("documents", nargs="*")
    args = parser.parse_args()
    if not args.documents:
        print("FAIL: no documents given")
        return 1
    try:
        from docutils.core import publish_doctree
    except ImportError:
        print("FAIL: the docutils module is missing, so no document was checked")
        return 1

    def parse(text, path, stream):
        publish_doctree(text, source_path=path, settings_overrides={
            "report_level": 2, "halt_level": 5, "warning_stream": stream,
            "file_insertion_enabled": False, "raw_enabled": False})

    failed = 0
    for path in args.documents:
        messages = check(path, parse)
        if messages:
            failed += 1
            print(f"FAIL  {path}")
            for line in messages:
                print(f"      {line}")
    print(f"{len(args.documents) - failed} of {len(args.documents)} documents parse without a warning")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
