# Deliberate test fault: bump c1_r1 of an implementation's bump view (build/$1) sits 1 um east of where its DEF puts it.
set -euo pipefail
build=$1
view=build/$build/views/orne_vmu_bumps.csv

# Views made before sign-off are used as they are, since make would reach
# the stage keys in a copy of the build.
if [ ! -f $view ]; then
  make --no-print-directory check-layout-views-$build > /dev/null
fi
awk -F, -v OFS=, '$1 == "c1_r1" {$3 = sprintf("%.3f", $3 + 1); moved = 1} {print} END {exit !moved}' $view > $view.fault
mv $view.fault $view
