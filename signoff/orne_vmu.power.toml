# Written by scripts/power_sources.tcl from the power grid; do not edit.
[power]
sources.VDD = [
  ["M9", 11.680, 14.685],
  ["M9", 11.680, 16.685],
  ["M9", 11.680, 18.685],
  ["M9", 11.680, 20.685],
  ["M9", 11.680, 22.685],
  ["M9", 11.680, 24.685],
  ["M9", 11.680, 26.685],
  ["M9", 11.680, 28.685],
  ["M9", 17.680, 14.685],
  ["M9", 17.680, 16.685],
  ["M9", 17.680, 18.685],
  ["M9", 17.680, 20.685],
  ["M9", 17.680, 22.685],
  ["M9", 17.680, 24.685],
  ["M9", 17.680, 26.685],
  ["M9", 17.680, 28.685],
  ["M9", 23.680, 14.685],
  ["M9", 23.680, 16.685],
  ["M9", 23.680, 18.685],
  ["M9", 23.680, 20.685],
  ["M9", 23.680, 22.685],
  ["M9", 23.680, 24.685],
  ["M9", 23.680, 26.685],
  ["M9", 23.680, 28.685],
  ["M9", 11.680, 114.685],
  ["M9", 11.680, 116.685],
  ["M9", 11.680, 118.685],
  ["M9", 11.680, 120.685],
  ["M9", 11.680, 122.685],
  ["M9", 11.680, 124.685],
  ["M9", 11.680, 126.685],
  ["M9", 11.680, 128.685],
  ["M9", 17.680, 114.685],
  ["M9", 17.680, 116.685],
  ["M9", 17.680, 118.685],
  ["M9", 17.680, 120.685],
  ["M9", 17.680, 122.685],
  ["M9", 17.680, 124.685],
  ["M9", 17.680, 126.685],
  ["M9", 17.680, 128.685],
  ["M9", 23.680, 114.685],
  ["M9", 23.680, 116.685],
  ["M9", 23.680, 118.685],
  ["M9", 23.680, 120.685],
  ["M9", 23.680, 122.685],
  ["M9", 23.680, 124.685],
  ["M9", 23.680, 126.685],
  ["M9", 23.680, 128.685],
  ["M9", 65.680, 64.685],
  ["M9", 65.680, 66.685],
  ["M9", 65.680, 68.685],
  ["M9", 65.680, 70.685],
  ["M9", 65.680, 72.685],
  ["M9", 65.680, 74.685],
  ["M9", 65.680, 76.685],
  ["M9", 65.680, 78.685],
  ["M9", 71.680, 64.685],
  ["M9", 71.680, 66.685],
  ["M9", 71.680, 68.685],
  ["M9", 71.680, 70.685],
  ["M9", 71.680, 72.685],
  ["M9", 71.680, 74.685],
  ["M9", 71.680, 76.685],
  ["M9", 71.680, 78.685],
  ["M9", 113.680, 14.685],
  ["M9", 113.680, 16.685],
  ["M9", 113.680, 18.685],
  ["M9", 113.680, 20.685],
  ["M9", 113.680, 22.685],
  ["M9", 113.680, 24.685],
  ["M9", 113.680, 26.685],
  ["M9", 113.680, 28.685],
  ["M9", 119.680, 14.685],
  ["M9", 119.680, 16.685],
  ["M9", 119.680, 18.685],
  ["M9", 119.680, 20.685],
  ["M9", 119.680, 22.685],
  ["M9", 119.680, 24.685],
  ["M9", 119.680, 26.685],
  ["M9", 119.680, 28.685],
  ["M9", 125.680, 14.685],
  ["M9", 125.680, 16.685],
  ["M9", 125.680, 18.685],
  ["M9", 125.680, 20.685],
  ["M9", 125.680, 22.685],
  ["M9", 125.680, 24.685],
  ["M9", 125.680, 26.685],
  ["M9", 125.680, 28.685],
  ["M9", 113.680, 114.685],
  ["M9", 113.680, 116.685],
  ["M9", 113.680, 118.685],
  ["M9", 113.680, 120.685],
  ["M9", 113.680, 122.685],
  ["M9", 113.680, 124.685],
  ["M9", 113.680, 126.685],
  ["M9", 113.680, 128.685],
  ["M9", 119.680, 114.685],
  ["M9", 119.680, 116.685],
  ["M9", 119.680, 118.685],
  ["M9", 119.680, 120.685],
  ["M9", 119.680, 122.685],
  ["M9", 119.680, 124.685],
  ["M9", 119.680, 126.685],
  ["M9", 119.680, 128.685],
  ["M9", 125.680, 114.685],
  ["M9", 125.680, 116.685],
  ["M9", 125.680, 118.685],
  ["M9", 125.680, 120.685],
  ["M9", 125.680, 122.685],
  ["M9", 125.680, 124.685],
  ["M9", 125.680, 126.685],
  ["M9", 125.680, 128.685],
  ["M9", 161.680, 64.685],
  ["M9", 161.680, 66.685],
  ["M9", 161.680, 68.685],
  ["M9", 161.680, 70.685],
  ["M9", 161.680, 72.685],
  ["M9", 161.680, 74.685],
  ["M9", 161.680, 76.685],
  ["M9", 161.680, 78.685],
  ["M9", 167.680, 64.685],
  ["M9", 167.680, 66.685],
  ["M9", 167.680, 68.685],
  ["M9", 167.680, 70.685],
  ["M9", 167.680, 72.685],
  ["M9", 167.680, 74.685],
  ["M9", 167.680, 76.685],
  ["M9", 167.680, 78.685],
  ["M9", 173.680, 64.685],
  ["M9", 173.680, 66.685],
  ["M9", 173.680, 68.685],
  ["M9", 173.680, 70.685],
  ["M9", 173.680, 72.685],
  ["M9", 173.680, 74.685],
  ["M9", 173.680, 76.685],
  ["M9", 173.680, 78.685]
]
sources.VSS = [
  ["M9", 14.680, 64.685],
  ["M9", 14.680, 66.685],
  ["M9", 14.680, 68.685],
  ["M9", 14.680, 70.685],
  ["M9", 14.680, 72.685],
  ["M9", 14.680, 74.685],
  ["M9", 14.680, 76.685],
  ["M9", 14.680, 78.685],
  ["M9", 20.680, 64.685],
  ["M9", 20.680, 66.685],
  ["M9", 20.680, 68.685],
  ["M9", 20.680, 70.685],
  ["M9", 20.680, 72.685],
  ["M9", 20.680, 74.685],
  ["M9", 20.680, 76.685],
  ["M9", 20.680, 78.685],
  ["M9", 62.680, 14.685],
  ["M9", 62.680, 16.685],
  ["M9", 62.680, 18.685],
  ["M9", 62.680, 20.685],
  ["M9", 62.680, 22.685],
  ["M9", 62.680, 24.685],
  ["M9", 62.680, 26.685],
  ["M9", 62.680, 28.685],
  ["M9", 68.680, 14.685],
  ["M9", 68.680, 16.685],
  ["M9", 68.680, 18.685],
  ["M9", 68.680, 20.685],
  ["M9", 68.680, 22.685],
  ["M9", 68.680, 24.685],
  ["M9", 68.680, 26.685],
  ["M9", 68.680, 28.685],
  ["M9", 74.680, 14.685],
  ["M9", 74.680, 16.685],
  ["M9", 74.680, 18.685],
  ["M9", 74.680, 20.685],
  ["M9", 74.680, 22.685],
  ["M9", 74.680, 24.685],
  ["M9", 74.680, 26.685],
  ["M9", 74.680, 28.685],
  ["M9", 62.680, 114.685],
  ["M9", 62.680, 116.685],
  ["M9", 62.680, 118.685],
  ["M9", 62.680, 120.685],
  ["M9", 62.680, 122.685],
  ["M9", 62.680, 124.685],
  ["M9", 62.680, 126.685],
  ["M9", 62.680, 128.685],
  ["M9", 68.680, 114.685],
  ["M9", 68.680, 116.685],
  ["M9", 68.680, 118.685],
  ["M9", 68.680, 120.685],
  ["M9", 68.680, 122.685],
  ["M9", 68.680, 124.685],
  ["M9", 68.680, 126.685],
  ["M9", 68.680, 128.685],
  ["M9", 74.680, 114.685],
  ["M9", 74.680, 116.685],
  ["M9", 74.680, 118.685],
  ["M9", 74.680, 120.685],
  ["M9", 74.680, 122.685],
  ["M9", 74.680, 124.685],
  ["M9", 74.680, 126.685],
  ["M9", 74.680, 128.685],
  ["M9", 110.680, 64.685],
  ["M9", 110.680, 66.685],
  ["M9", 110.680, 68.685],
  ["M9", 110.680, 70.685],
  ["M9", 110.680, 72.685],
  ["M9", 110.680, 74.685],
  ["M9", 110.680, 76.685],
  ["M9", 110.680, 78.685],
  ["M9", 116.680, 64.685],
  ["M9", 116.680, 66.685],
  ["M9", 116.680, 68.685],
  ["M9", 116.680, 70.685],
  ["M9", 116.680, 72.685],
  ["M9", 116.680, 74.685],
  ["M9", 116.680, 76.685],
  ["M9", 116.680, 78.685],
  ["M9", 122.680, 64.685],
  ["M9", 122.680, 66.685],
  ["M9", 122.680, 68.685],
  ["M9", 122.680, 70.685],
  ["M9", 122.680, 72.685],
  ["M9", 122.680, 74.685],
  ["M9", 122.680, 76.685],
  ["M9", 122.680, 78.685],
  ["M9", 164.680, 14.685],
  ["M9", 164.680, 16.685],
  ["M9", 164.680, 18.685],
  ["M9", 164.680, 20.685],
  ["M9", 164.680, 22.685],
  ["M9", 164.680, 24.685],
  ["M9", 164.680, 26.685],
  ["M9", 164.680, 28.685],
  ["M9", 170.680, 14.685],
  ["M9", 170.680, 16.685],
  ["M9", 170.680, 18.685],
  ["M9", 170.680, 20.685],
  ["M9", 170.680, 22.685],
  ["M9", 170.680, 24.685],
  ["M9", 170.680, 26.685],
  ["M9", 170.680, 28.685],
  ["M9", 164.680, 114.685],
  ["M9", 164.680, 116.685],
  ["M9", 164.680, 118.685],
  ["M9", 164.680, 120.685],
  ["M9", 164.680, 122.685],
  ["M9", 164.680, 124.685],
  ["M9", 164.680, 126.685],
  ["M9", 164.680, 128.685],
  ["M9", 170.680, 114.685],
  ["M9", 170.680, 116.685],
  ["M9", 170.680, 118.685],
  ["M9", 170.680, 120.685],
  ["M9", 170.680, 122.685],
  ["M9", 170.680, 124.685],
  ["M9", 170.680, 126.685],
  ["M9", 170.680, 128.685]
]
