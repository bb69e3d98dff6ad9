# RTL steps left out of release 1.1

Two side branches of the 1,100 MHz grade went further than what release 1.1
merged. Their later steps failed the mutant check, so they were left out
(runs/runs.rst, "The gather after g04"). A session keeps only main, so they
are kept here as mail-format patches with their messages, written by
`make_patches.sh` in this folder (generated files, not to be edited by
hand):

- `rtl-pack2-after-678c3f8.patch`: the packer's zero fill and the head's
  finish formed from registers (66ababa, f1b7f2c); mutants 25 of 30.
- `rtl-gather-after-e9175e6.patch`: row 0's claim on the younger colors
  registered a cycle ahead (4212cab); mutants 24 of 30.

Each was written against the side-branch commit that its name gives, whose
RTL the release merged; whether it applies with `git am` on the release's
tree unchanged has not been tried.
