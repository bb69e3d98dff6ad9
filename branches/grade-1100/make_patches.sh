#!/usr/bin/env bash
# Writes the 1,100 MHz grade's branch as text beside this script, since a
# session keeps only main: the branch's whole change against main as one
# binary-safe patch, its commit messages, and the two later RTL steps that
# the branch left out, as mail-format patches with their messages.
# Usage, from the repository's root with the branches present:
#   bash branches/grade-1100/make_patches.sh
set -euo pipefail
cd "$(dirname "$0")/../.."
out=branches/grade-1100
git diff --binary main grade-1100 -- . ':!branches' > "$out/grade-1100.patch"
git log --reverse --format='commit %h%nparents %p%n%n%B' main..grade-1100 > "$out/grade-1100.log"
git format-patch --stdout 678c3f8..rtl-pack2 > "$out/rtl-pack2-after-678c3f8.patch"
git format-patch --stdout e9175e6..rtl-gather > "$out/rtl-gather-after-e9175e6.patch"
