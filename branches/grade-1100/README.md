# The 1,100 MHz grade's branch, kept as patches

Work on the 1,100 MHz grade is done on the branch `grade-1100` and merges
into main only with a clean-checkout `make signoff` of the merge that signs
off both grades. A session keeps only main, so the branch is kept here as
text, written by `make_patches.sh` in this folder (generated files, not to be
edited by hand):

- `grade-1100.patch`: the branch's whole change against main as of the
  commit that last wrote this folder (`git diff --binary main grade-1100`,
  this folder left out), run records and pictures included.
- `grade-1100.log`: the branch's commit messages, oldest first, which say
  what each step changed and gained.
- `rtl-pack2-after-678c3f8.patch`, `rtl-gather-after-e9175e6.patch`: later
  RTL steps of two side branches that the grade's branch left out because
  their mutant checks failed (runs/runs.rst on the branch, "The gather after
  g04"), as mail-format patches with their messages.

To take the branch up again from that commit of main:

    git switch -c grade-1100
    git apply --binary branches/grade-1100/grade-1100.patch
    git add -A && git commit -m "The 1,100 MHz grade's branch, from branches/grade-1100/grade-1100.patch"

Applied to that commit, the patch gives the branch's tree exactly (the same
git tree hash, checked each time the folder was written). The branch's README and
runs/runs.rst give its status and figures.

The patch leaves out the folder `branches/` of either tree. The branch, since
its merge of main for run r22, no longer has `branches/grade-1100/`; it has
`branches/unmerged/` instead (its own README, `make_patches.sh` and the same
two RTL patches as here), which is made again by
`bash branches/unmerged/make_patches.sh` once the side branches exist, or by
copying the two patches from this folder.
