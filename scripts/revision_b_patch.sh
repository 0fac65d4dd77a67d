#!/usr/bin/env bash
# Writes eco/revision_b.patch, which turns the RTL of rtl/ (revision C) back into revision B.
# Usage: scripts/revision_b_patch.sh REVISION_B_TREE, a folder holding revision B's rtl/.
set -euo pipefail
cd "$(dirname "$0")/.."
tree=$(readlink -f "$1")
test -d "$tree/rtl"
{
    echo "Revision B of the RTL from revision C: apply with patch -p1 to a copy of the checkout's rtl/."
    echo "Written by scripts/revision_b_patch.sh."
    echo
    diff -ruN rtl "$tree/rtl" | sed -e 's#^diff -ruN rtl/\([^ ]*\) .*#diff -ruN c/rtl/\1 b/rtl/\1#' \
        -e 's#^--- rtl/\([^\t]*\)\t.*#--- c/rtl/\1#' -e "s#^+++ $tree/rtl/\\([^\\t]*\\)\\t.*#+++ b/rtl/\\1#"
} > eco/revision_b.patch || test $? -eq 1
