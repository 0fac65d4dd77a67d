#!/usr/bin/python3
"""Checks the documentation: every reStructuredText page parses without a warning or error, every link of
the README and of the pages leads to a file that exists, and every repository file that the README, the
design pages and the folders' README pages name exists. Records of past runs (runs/*.rst) may name files
since removed, so only their links are checked. Given files, it checks those alone."""
import re
import sys
from pathlib import Path

import docutils.core
import docutils.utils

# Links: Markdown [text](target) and ![alt](target), reStructuredText `text <target>`_ and image/figure targets.
MD_LINK = re.compile(r"!?\[[^\]]*\]\(([^)\s]+)\)")
RST_LINK = re.compile(r"`[^`<]*<([^>`]+)>`__?")
RST_IMAGE = re.compile(r"^\s*\.\. (?:image|figure)::\s*(\S+)", re.M)
# Files named in the text by their path from the top folder, such as runs/release-1.3.rst.
FOLDERS = "doc|runs|tb|eco|flow|scripts|constraints|signoff|tests|tools|rtl|model"
NAMED = re.compile(r"(?<![\w./<-])((?:" + FOLDERS + r")/[\w.-]+(?:/[\w.-]+)*\.[A-Za-z0-9]+)(?![\w/*<>-])")


def external(target):
    return re.match(r"[A-Za-z][A-Za-z0-9+.-]*:", target) is not None or target.startswith("#")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def link_problems(page, text, check_named):
    problems = []
    links = [(m.start(), m.group(1)) for m in MD_LINK.finditer(text)] if page.suffix == ".md" else []
    if page.suffix == ".rst":
        links += [(m.start(), m.group(1)) for m in RST_LINK.finditer(text)]
        links += [(m.start(), m.group(1)) for m in RST_IMAGE.finditer(text)]
    for offset, target in links:
        if external(target):
            continue
        path = target.split("#")[0]
        if path and not (page.parent / path).exists():
            problems.append(f"{page}:{line_of(text, offset)}: link to a missing file: {target}")
    if check_named:
        for m in NAMED.finditer(text):
            name = m.group(1).rstrip(".")
            if not Path(name).exists():
                problems.append(f"{page}:{line_of(text, m.start())}: names a missing file: {name}")
    return problems


def parse_problems(page, text):
    # Sphinx's toctree is not a docutils directive, so the index is read without it.
    text = text.replace(".. toctree::", ".. toctree-listing::")
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": False}
    document = docutils.core.publish_doctree(text, source_path=str(page), settings_overrides=settings)
    problems = []
    for node in document.findall(docutils.nodes.system_message):
        if node["level"] >= 2 and "toctree-listing" not in node.astext():
            problems.append(f"{page}:{node.get('line', '?')}: {node.astext().splitlines()[0]}")
    return problems


if len(sys.argv) > 1:
    pages = [Path(name) for name in sys.argv[1:]]
    named = set(pages)
else:
    records = sorted(Path("runs").glob("*.rst"))
    pages = [Path("README.md")] + sorted(Path("doc").glob("*.rst")) + sorted(Path(".").glob("*/README.rst")) + records
    named = set(pages) - set(records)
if not pages:
    sys.exit("no pages found")

failed = 0
for page in pages:
    if not page.exists():
        print(f"{page}: no such page")
        failed += 1
        continue
    text = page.read_text()
    problems = parse_problems(page, text) if page.suffix == ".rst" else []
    problems += link_problems(page, text, page in named)
    if problems:
        failed += 1
        print("\n".join(problems))
print(f"docs: {len(pages) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
