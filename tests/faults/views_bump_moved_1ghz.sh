# Deliberate test fault: bump c1_r1 of the grade's bump view sits 1 um east of where the grade's DEF puts it.
set -euo pipefail
make --no-print-directory check-layout-views-1ghz > /dev/null
sed -i 's/^c1_r1,VDD,67\.799,/c1_r1,VDD,68.799,/' build/1ghz/views/orne_vmu_bumps.csv
grep -q '^c1_r1,VDD,68\.799,' build/1ghz/views/orne_vmu_bumps.csv
