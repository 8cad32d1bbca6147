# Written by scripts/power_sources.tcl from the power grid; do not edit.
[power]
sources.VDD = [
  ["M9", 11.680, 16.035],
  ["M9", 11.680, 18.035],
  ["M9", 11.680, 20.035],
  ["M9", 11.680, 22.035],
  ["M9", 11.680, 24.035],
  ["M9", 11.680, 26.035],
  ["M9", 11.680, 28.035],
  ["M9", 11.680, 30.035],
  ["M9", 17.680, 16.035],
  ["M9", 17.680, 18.035],
  ["M9", 17.680, 20.035],
  ["M9", 17.680, 22.035],
  ["M9", 17.680, 24.035],
  ["M9", 17.680, 26.035],
  ["M9", 17.680, 28.035],
  ["M9", 17.680, 30.035],
  ["M9", 23.680, 16.035],
  ["M9", 23.680, 18.035],
  ["M9", 23.680, 20.035],
  ["M9", 23.680, 22.035],
  ["M9", 23.680, 24.035],
  ["M9", 23.680, 26.035],
  ["M9", 23.680, 28.035],
  ["M9", 23.680, 30.035],
  ["M9", 11.680, 116.035],
  ["M9", 11.680, 118.035],
  ["M9", 11.680, 120.035],
  ["M9", 11.680, 122.035],
  ["M9", 11.680, 124.035],
  ["M9", 11.680, 126.035],
  ["M9", 11.680, 128.035],
  ["M9", 11.680, 130.035],
  ["M9", 17.680, 116.035],
  ["M9", 17.680, 118.035],
  ["M9", 17.680, 120.035],
  ["M9", 17.680, 122.035],
  ["M9", 17.680, 124.035],
  ["M9", 17.680, 126.035],
  ["M9", 17.680, 128.035],
  ["M9", 17.680, 130.035],
  ["M9", 23.680, 116.035],
  ["M9", 23.680, 118.035],
  ["M9", 23.680, 120.035],
  ["M9", 23.680, 122.035],
  ["M9", 23.680, 124.035],
  ["M9", 23.680, 126.035],
  ["M9", 23.680, 128.035],
  ["M9", 23.680, 130.035],
  ["M9", 65.680, 66.035],
  ["M9", 65.680, 68.035],
  ["M9", 65.680, 70.035],
  ["M9", 65.680, 72.035],
  ["M9", 65.680, 74.035],
  ["M9", 65.680, 76.035],
  ["M9", 65.680, 78.035],
  ["M9", 65.680, 80.035],
  ["M9", 71.680, 66.035],
  ["M9", 71.680, 68.035],
  ["M9", 71.680, 70.035],
  ["M9", 71.680, 72.035],
  ["M9", 71.680, 74.035],
  ["M9", 71.680, 76.035],
  ["M9", 71.680, 78.035],
  ["M9", 71.680, 80.035],
  ["M9", 113.680, 16.035],
  ["M9", 113.680, 18.035],
  ["M9", 113.680, 20.035],
  ["M9", 113.680, 22.035],
  ["M9", 113.680, 24.035],
  ["M9", 113.680, 26.035],
  ["M9", 113.680, 28.035],
  ["M9", 113.680, 30.035],
  ["M9", 119.680, 16.035],
  ["M9", 119.680, 18.035],
  ["M9", 119.680, 20.035],
  ["M9", 119.680, 22.035],
  ["M9", 119.680, 24.035],
  ["M9", 119.680, 26.035],
  ["M9", 119.680, 28.035],
  ["M9", 119.680, 30.035],
  ["M9", 125.680, 16.035],
  ["M9", 125.680, 18.035],
  ["M9", 125.680, 20.035],
  ["M9", 125.680, 22.035],
  ["M9", 125.680, 24.035],
  ["M9", 125.680, 26.035],
  ["M9", 125.680, 28.035],
  ["M9", 125.680, 30.035],
  ["M9", 113.680, 116.035],
  ["M9", 113.680, 118.035],
  ["M9", 113.680, 120.035],
  ["M9", 113.680, 122.035],
  ["M9", 113.680, 124.035],
  ["M9", 113.680, 126.035],
  ["M9", 113.680, 128.035],
  ["M9", 113.680, 130.035],
  ["M9", 119.680, 116.035],
  ["M9", 119.680, 118.035],
  ["M9", 119.680, 120.035],
  ["M9", 119.680, 122.035],
  ["M9", 119.680, 124.035],
  ["M9", 119.680, 126.035],
  ["M9", 119.680, 128.035],
  ["M9", 119.680, 130.035],
  ["M9", 125.680, 116.035],
  ["M9", 125.680, 118.035],
  ["M9", 125.680, 120.035],
  ["M9", 125.680, 122.035],
  ["M9", 125.680, 124.035],
  ["M9", 125.680, 126.035],
  ["M9", 125.680, 128.035],
  ["M9", 125.680, 130.035],
  ["M9", 161.680, 66.035],
  ["M9", 161.680, 68.035],
  ["M9", 161.680, 70.035],
  ["M9", 161.680, 72.035],
  ["M9", 161.680, 74.035],
  ["M9", 161.680, 76.035],
  ["M9", 161.680, 78.035],
  ["M9", 161.680, 80.035],
  ["M9", 167.680, 66.035],
  ["M9", 167.680, 68.035],
  ["M9", 167.680, 70.035],
  ["M9", 167.680, 72.035],
  ["M9", 167.680, 74.035],
  ["M9", 167.680, 76.035],
  ["M9", 167.680, 78.035],
  ["M9", 167.680, 80.035],
  ["M9", 173.680, 66.035],
  ["M9", 173.680, 68.035],
  ["M9", 173.680, 70.035],
  ["M9", 173.680, 72.035],
  ["M9", 173.680, 74.035],
  ["M9", 173.680, 76.035],
  ["M9", 173.680, 78.035],
  ["M9", 173.680, 80.035]
]
sources.VSS = [
  ["M9", 14.680, 66.035],
  ["M9", 14.680, 68.035],
  ["M9", 14.680, 70.035],
  ["M9", 14.680, 72.035],
  ["M9", 14.680, 74.035],
  ["M9", 14.680, 76.035],
  ["M9", 14.680, 78.035],
  ["M9", 14.680, 80.035],
  ["M9", 20.680, 66.035],
  ["M9", 20.680, 68.035],
  ["M9", 20.680, 70.035],
  ["M9", 20.680, 72.035],
  ["M9", 20.680, 74.035],
  ["M9", 20.680, 76.035],
  ["M9", 20.680, 78.035],
  ["M9", 20.680, 80.035],
  ["M9", 26.680, 66.035],
  ["M9", 26.680, 68.035],
  ["M9", 26.680, 70.035],
  ["M9", 26.680, 72.035],
  ["M9", 26.680, 74.035],
  ["M9", 26.680, 76.035],
  ["M9", 26.680, 78.035],
  ["M9", 26.680, 80.035],
  ["M9", 62.680, 16.035],
  ["M9", 62.680, 18.035],
  ["M9", 62.680, 20.035],
  ["M9", 62.680, 22.035],
  ["M9", 62.680, 24.035],
  ["M9", 62.680, 26.035],
  ["M9", 62.680, 28.035],
  ["M9", 62.680, 30.035],
  ["M9", 68.680, 16.035],
  ["M9", 68.680, 18.035],
  ["M9", 68.680, 20.035],
  ["M9", 68.680, 22.035],
  ["M9", 68.680, 24.035],
  ["M9", 68.680, 26.035],
  ["M9", 68.680, 28.035],
  ["M9", 68.680, 30.035],
  ["M9", 74.680, 16.035],
  ["M9", 74.680, 18.035],
  ["M9", 74.680, 20.035],
  ["M9", 74.680, 22.035],
  ["M9", 74.680, 24.035],
  ["M9", 74.680, 26.035],
  ["M9", 74.680, 28.035],
  ["M9", 74.680, 30.035],
  ["M9", 62.680, 116.035],
  ["M9", 62.680, 118.035],
  ["M9", 62.680, 120.035],
  ["M9", 62.680, 122.035],
  ["M9", 62.680, 124.035],
  ["M9", 62.680, 126.035],
  ["M9", 62.680, 128.035],
  ["M9", 62.680, 130.035],
  ["M9", 68.680, 116.035],
  ["M9", 68.680, 118.035],
  ["M9", 68.680, 120.035],
  ["M9", 68.680, 122.035],
  ["M9", 68.680, 124.035],
  ["M9", 68.680, 126.035],
  ["M9", 68.680, 128.035],
  ["M9", 68.680, 130.035],
  ["M9", 74.680, 116.035],
  ["M9", 74.680, 118.035],
  ["M9", 74.680, 120.035],
  ["M9", 74.680, 122.035],
  ["M9", 74.680, 124.035],
  ["M9", 74.680, 126.035],
  ["M9", 74.680, 128.035],
  ["M9", 74.680, 130.035],
  ["M9", 116.680, 66.035],
  ["M9", 116.680, 68.035],
  ["M9", 116.680, 70.035],
  ["M9", 116.680, 72.035],
  ["M9", 116.680, 74.035],
  ["M9", 116.680, 76.035],
  ["M9", 116.680, 78.035],
  ["M9", 116.680, 80.035],
  ["M9", 122.680, 66.035],
  ["M9", 122.680, 68.035],
  ["M9", 122.680, 70.035],
  ["M9", 122.680, 72.035],
  ["M9", 122.680, 74.035],
  ["M9", 122.680, 76.035],
  ["M9", 122.680, 78.035],
  ["M9", 122.680, 80.035],
  ["M9", 164.680, 16.035],
  ["M9", 164.680, 18.035],
  ["M9", 164.680, 20.035],
  ["M9", 164.680, 22.035],
  ["M9", 164.680, 24.035],
  ["M9", 164.680, 26.035],
  ["M9", 164.680, 28.035],
  ["M9", 164.680, 30.035],
  ["M9", 170.680, 16.035],
  ["M9", 170.680, 18.035],
  ["M9", 170.680, 20.035],
  ["M9", 170.680, 22.035],
  ["M9", 170.680, 24.035],
  ["M9", 170.680, 26.035],
  ["M9", 170.680, 28.035],
  ["M9", 170.680, 30.035],
  ["M9", 176.680, 16.035],
  ["M9", 176.680, 18.035],
  ["M9", 176.680, 20.035],
  ["M9", 176.680, 22.035],
  ["M9", 176.680, 24.035],
  ["M9", 176.680, 26.035],
  ["M9", 176.680, 28.035],
  ["M9", 176.680, 30.035],
  ["M9", 164.680, 116.035],
  ["M9", 164.680, 118.035],
  ["M9", 164.680, 120.035],
  ["M9", 164.680, 122.035],
  ["M9", 164.680, 124.035],
  ["M9", 164.680, 126.035],
  ["M9", 164.680, 128.035],
  ["M9", 164.680, 130.035],
  ["M9", 170.680, 116.035],
  ["M9", 170.680, 118.035],
  ["M9", 170.680, 120.035],
  ["M9", 170.680, 122.035],
  ["M9", 170.680, 124.035],
  ["M9", 170.680, 126.035],
  ["M9", 170.680, 128.035],
  ["M9", 170.680, 130.035],
  ["M9", 176.680, 116.035],
  ["M9", 176.680, 118.035],
  ["M9", 176.680, 120.035],
  ["M9", 176.680, 122.035],
  ["M9", 176.680, 124.035],
  ["M9", 176.680, 126.035],
  ["M9", 176.680, 128.035],
  ["M9", 176.680, 130.035]
]
