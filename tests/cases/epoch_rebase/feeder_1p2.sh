#!/bin/bash
# Writes feeder_1p2.patch: release 1.2's coincidence feeder, with the core reset taken at one edge from
# srst_n as rtl/ takes it since release 1.7, against rtl/coinc_feeder.v. Release 1.2's feeder is the release
# 1.6 feeder (commit 51cb4c2) with the ECO patch eco/coinc_feeder.patch taken out.
set -euo pipefail
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a/rtl" "$work/b/rtl"

git show 51cb4c2:rtl/coinc_feeder.v > "$work/a/rtl/coinc_feeder.v"
patch -s -R --no-backup-if-mismatch "$work/a/rtl/coinc_feeder.v" < eco/coinc_feeder.patch

# the core reset at one edge: no asynchronous reset, and every gate open while srst_n is low
perl -0pi -e 's/  input  wire        rst_n,\n//;
  s/always \@\(posedge (\w+) or negedge rst_n\) begin\n    if \(!rst_n\)/always \@(posedge $1) begin\n    if (!srst_n)/g;
  s/\.enable      \((shift_load|update|aligned_load|wraps_load|wrap_base_load)\),/.enable      ($1 | ~srst_n),/g' \
  "$work/a/rtl/coinc_feeder.v"
if grep -q '\brst_n\b' "$work/a/rtl/coinc_feeder.v"; then
  echo "feeder_1p2.sh: an asynchronous reset is left in release 1.2's feeder" >&2
  exit 1
fi

cp rtl/coinc_feeder.v "$work/b/rtl/coinc_feeder.v"
{
  echo "Release 1.2's coincidence feeder against rtl/, written by tests/cases/epoch_rebase/feeder_1p2.sh"
  (cd "$work" && diff -u a/rtl/coinc_feeder.v b/rtl/coinc_feeder.v || test $? -eq 1) \
    | sed -e 's#^\(--- a/rtl/coinc_feeder.v\).*#\1#' -e 's#^\(+++ b/rtl/coinc_feeder.v\).*#\1#'
} > tests/cases/epoch_rebase/feeder_1p2.patch
