# Deliberate test fault: bump c1_r1 of an implementation's bump view (build/$1) sits 1 um east of where its DEF puts it.
# $2, where given, is the make target of the fault's check. It runs first,
# so that the views and every stage key of the copy are up to date before
# the bump moves, and the check's own make then rebuilds nothing. Without
# it, views made before sign-off are used as they are.
set -euo pipefail
build=$1
target=${2:-}
view=build/$build/views/orne_vmu_bumps.csv

if [ -n "$target" ]; then
  make --no-print-directory $target > /dev/null
elif [ ! -f $view ]; then
  make --no-print-directory check-layout-views-$build > /dev/null
fi
awk -F, -v OFS=, '$1 == "c1_r1" {$3 = sprintf("%.3f", $3 + 1); moved = 1} {print} END {exit !moved}' $view > $view.fault
mv $view.fault $view
