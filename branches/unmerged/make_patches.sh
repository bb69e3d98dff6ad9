#!/usr/bin/env bash
# Writes the RTL steps that release 1.1 left out, as mail-format patches
# with their messages beside this script, since a session keeps only main.
# Usage, from the repository's root with the branches rtl-pack2 and
# rtl-gather present:
#   bash branches/unmerged/make_patches.sh
set -euo pipefail
cd "$(dirname "$0")/../.."
out=branches/unmerged
git format-patch --stdout 678c3f8..rtl-pack2 > "$out/rtl-pack2-after-678c3f8.patch"
git format-patch --stdout e9175e6..rtl-gather > "$out/rtl-gather-after-e9175e6.patch"
