#!/usr/bin/env bash
# Writes eco/revision_a.patch, which turns revision B's RTL back into revision A.
# Usage: scripts/revision_a_patch.sh REVISION_B_TREE REVISION_A_TREE, folders holding each revision's rtl/.
# Revision B's tree is build/revision_b, which the build writes from rtl/ and eco/revision_b.patch.
set -euo pipefail
cd "$(dirname "$0")/.."
from=$(readlink -f "$1")
tree=$(readlink -f "$2")
test -d "$from/rtl" -a -d "$tree/rtl"
{
    echo "Revision A of the RTL from revision B: apply with patch -p1 to a copy of the checkout's rtl/."
    echo "Written by scripts/revision_a_patch.sh."
    echo
    (cd "$from" && diff -ruN rtl "$tree/rtl") | sed -e 's#^diff -ruN rtl/\([^ ]*\) .*#diff -ruN b/rtl/\1 a/rtl/\1#' \
        -e 's#^--- rtl/\([^\t]*\)\t.*#--- b/rtl/\1#' -e "s#^+++ $tree/rtl/\\([^\\t]*\\)\\t.*#+++ a/rtl/\\1#"
} > eco/revision_a.patch || test $? -eq 1
