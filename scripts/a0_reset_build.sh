#!/bin/sh
# Run A18R from committed files, in a checkout of commit 7cfdf2d: the routed
# database of run A18 (the base variant that `make flow-finish` builds at
# commit 527f73e, from the RTL of 99f607b), then the core reset's ECO on it
# (make a0-reset) and its sign-off with the own checks (make
# signoff-a0-reset). The start is built in a worktree of that commit whose
# build folder is this checkout's. About five hours, most of it the
# detailed route of the start. Later RTL lays out whole with make signoff.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
start=527f73e
tree=$root/build/a0-start
mkdir -p "$root/build"
rm -rf "$tree"
git -C "$root" worktree prune
git -C "$root" worktree add --detach "$tree" "$start"
ln -s "$root/build" "$tree/build"
make -C "$tree" flow-finish
make -C "$root" a0-reset signoff-a0-reset
