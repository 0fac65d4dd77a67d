#!/usr/bin/python3
"""Parses every reStructuredText page and fails on any warning or error."""
import sys
from pathlib import Path

import docutils.core
import docutils.utils

if len(sys.argv) > 1:
    pages = [Path(name) for name in sys.argv[1:]]
else:
    pages = sorted(Path("doc").glob("*.rst")) + sorted(Path(".").glob("*/README.rst")) + sorted(Path("runs").glob("*.rst"))
if not pages:
    sys.exit("no pages found")

failed = 0
for page in pages:
    text = page.read_text()
    # Sphinx's toctree is not a docutils directive, so the index is read without it.
    text = text.replace(".. toctree::", ".. toctree-listing::")
    messages = []
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": False}
    document = docutils.core.publish_doctree(text, source_path=str(page), settings_overrides=settings)
    for node in document.findall(docutils.nodes.system_message):
        if node["level"] >= 2 and "toctree-listing" not in node.astext():
            messages.append(f"{page}:{node.get('line', '?')}: {node.astext().splitlines()[0]}")
    if messages:
        failed += 1
        print("\n".join(messages))
print(f"docs: {len(pages) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
