#!/usr/bin/env python3
"""Parse every document with docutils and fail on any warning or error, so that a malformed table
or a broken heading is found before the documents are built. The Sphinx toctree directive is the
one construct that plain docutils does not know, and it is taken as a comment."""
import argparse
import io
import sys

import docutils.core
from docutils.parsers.rst import Directive, directives


class Toctree(Directive):
    has_content = True
    option_spec = {"maxdepth": directives.nonnegative_int, "caption": directives.unchanged}

    def run(self):
        return []


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("documents", nargs="+")
    arguments = parser.parse_args()
    directives.register_directive("toctree", Toctree)

    failures = 0
    for path in arguments.documents:
        messages = io.StringIO()
        try:
            text = open(path, encoding="utf-8").read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failures += 1
            continue
        docutils.core.publish_doctree(text, source_path=path,
                                      settings_overrides={"warning_stream": messages, "report_level": 2,
                                                          "halt_level": 5})
        report = messages.getvalue().strip()
        if report:
            print(f"FAIL {path}:\n{report}")
            failures += 1
    print(f"doc-check: {len(arguments.documents)} documents, {failures} with warnings or errors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
