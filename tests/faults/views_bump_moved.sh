# Deliberate test fault: bump c1_r1 of the hand-off bump view sits 1 um east of where the DEF's die puts it.
set -euo pipefail
make --no-print-directory build/views/orne_vmu_bumps.csv
sed -i 's/^c1_r1,VDD,67\.799,/c1_r1,VDD,68.799,/' build/views/orne_vmu_bumps.csv
grep -q '^c1_r1,VDD,68\.799,' build/views/orne_vmu_bumps.csv
