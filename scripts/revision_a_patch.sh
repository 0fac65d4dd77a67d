#!/usr/bin/env bash
# Writes eco/revision_a.patch, which turns the RTL of rtl/ (revision B) back into revision A.
# Usage: scripts/revision_a_patch.sh REVISION_A_TREE, a folder holding revision A's rtl/.
set -euo pipefail
cd "$(dirname "$0")/.."
tree=$(readlink -f "$1")
test -d "$tree/rtl"
{
    echo "Revision A of the RTL from revision B: apply with patch -p1 to a copy of the checkout's rtl/."
    echo "Written by scripts/revision_a_patch.sh."
    echo
    diff -ruN rtl "$tree/rtl" | sed -e 's#^diff -ruN rtl/\([^ ]*\) .*#diff -ruN b/rtl/\1 a/rtl/\1#' \
        -e 's#^--- rtl/\([^\t]*\)\t.*#--- b/rtl/\1#' -e "s#^+++ $tree/rtl/\\([^\\t]*\\)\\t.*#+++ a/rtl/\\1#"
} > eco/revision_a.patch || test $? -eq 1
