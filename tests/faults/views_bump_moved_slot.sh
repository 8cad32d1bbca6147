# Deliberate test fault: bump c1_r1 of an implementation's bump view (build/$1) sits 1 um east of where its DEF puts it.
set -euo pipefail
build=$1
make --no-print-directory check-layout-views-$build > /dev/null
sed -i 's/^c1_r1,VDD,67\.799,/c1_r1,VDD,68.799,/' build/$build/views/orne_vmu_bumps.csv
grep -q '^c1_r1,VDD,68\.799,' build/$build/views/orne_vmu_bumps.csv
