# Written by scripts/power_sources.tcl from the power grid; do not edit.
[power]
sources.VDD = [
  ["M9", 17.680, 14.685],
  ["M9", 17.680, 16.685],
  ["M9", 17.680, 18.685],
  ["M9", 17.680, 20.685],
  ["M9", 17.680, 22.685],
  ["M9", 17.680, 24.685],
  ["M9", 17.680, 26.685],
  ["M9", 17.680, 28.685],
  ["M9", 17.680, 114.685],
  ["M9", 17.680, 116.685],
  ["M9", 17.680, 118.685],
  ["M9", 17.680, 120.685],
  ["M9", 17.680, 122.685],
  ["M9", 17.680, 124.685],
  ["M9", 17.680, 126.685],
  ["M9", 17.680, 128.685],
  ["M9", 67.680, 64.685],
  ["M9", 67.680, 66.685],
  ["M9", 67.680, 68.685],
  ["M9", 67.680, 70.685],
  ["M9", 67.680, 72.685],
  ["M9", 67.680, 74.685],
  ["M9", 67.680, 76.685],
  ["M9", 67.680, 78.685],
  ["M9", 117.680, 14.685],
  ["M9", 117.680, 16.685],
  ["M9", 117.680, 18.685],
  ["M9", 117.680, 20.685],
  ["M9", 117.680, 22.685],
  ["M9", 117.680, 24.685],
  ["M9", 117.680, 26.685],
  ["M9", 117.680, 28.685],
  ["M9", 117.680, 114.685],
  ["M9", 117.680, 116.685],
  ["M9", 117.680, 118.685],
  ["M9", 117.680, 120.685],
  ["M9", 117.680, 122.685],
  ["M9", 117.680, 124.685],
  ["M9", 117.680, 126.685],
  ["M9", 117.680, 128.685],
  ["M9", 167.680, 64.685],
  ["M9", 167.680, 66.685],
  ["M9", 167.680, 68.685],
  ["M9", 167.680, 70.685],
  ["M9", 167.680, 72.685],
  ["M9", 167.680, 74.685],
  ["M9", 167.680, 76.685],
  ["M9", 167.680, 78.685]
]
sources.VSS = [
  ["M9", 12.680, 64.685],
  ["M9", 12.680, 66.685],
  ["M9", 12.680, 68.685],
  ["M9", 12.680, 70.685],
  ["M9", 12.680, 72.685],
  ["M9", 12.680, 74.685],
  ["M9", 12.680, 76.685],
  ["M9", 12.680, 78.685],
  ["M9", 22.680, 64.685],
  ["M9", 22.680, 66.685],
  ["M9", 22.680, 68.685],
  ["M9", 22.680, 70.685],
  ["M9", 22.680, 72.685],
  ["M9", 22.680, 74.685],
  ["M9", 22.680, 76.685],
  ["M9", 22.680, 78.685],
  ["M9", 62.680, 14.685],
  ["M9", 62.680, 16.685],
  ["M9", 62.680, 18.685],
  ["M9", 62.680, 20.685],
  ["M9", 62.680, 22.685],
  ["M9", 62.680, 24.685],
  ["M9", 62.680, 26.685],
  ["M9", 62.680, 28.685],
  ["M9", 72.680, 14.685],
  ["M9", 72.680, 16.685],
  ["M9", 72.680, 18.685],
  ["M9", 72.680, 20.685],
  ["M9", 72.680, 22.685],
  ["M9", 72.680, 24.685],
  ["M9", 72.680, 26.685],
  ["M9", 72.680, 28.685],
  ["M9", 62.680, 114.685],
  ["M9", 62.680, 116.685],
  ["M9", 62.680, 118.685],
  ["M9", 62.680, 120.685],
  ["M9", 62.680, 122.685],
  ["M9", 62.680, 124.685],
  ["M9", 62.680, 126.685],
  ["M9", 62.680, 128.685],
  ["M9", 72.680, 114.685],
  ["M9", 72.680, 116.685],
  ["M9", 72.680, 118.685],
  ["M9", 72.680, 120.685],
  ["M9", 72.680, 122.685],
  ["M9", 72.680, 124.685],
  ["M9", 72.680, 126.685],
  ["M9", 72.680, 128.685],
  ["M9", 112.680, 64.685],
  ["M9", 112.680, 66.685],
  ["M9", 112.680, 68.685],
  ["M9", 112.680, 70.685],
  ["M9", 112.680, 72.685],
  ["M9", 112.680, 74.685],
  ["M9", 112.680, 76.685],
  ["M9", 112.680, 78.685],
  ["M9", 122.680, 64.685],
  ["M9", 122.680, 66.685],
  ["M9", 122.680, 68.685],
  ["M9", 122.680, 70.685],
  ["M9", 122.680, 72.685],
  ["M9", 122.680, 74.685],
  ["M9", 122.680, 76.685],
  ["M9", 122.680, 78.685],
  ["M9", 162.680, 14.685],
  ["M9", 162.680, 16.685],
  ["M9", 162.680, 18.685],
  ["M9", 162.680, 20.685],
  ["M9", 162.680, 22.685],
  ["M9", 162.680, 24.685],
  ["M9", 162.680, 26.685],
  ["M9", 162.680, 28.685],
  ["M9", 172.680, 14.685],
  ["M9", 172.680, 16.685],
  ["M9", 172.680, 18.685],
  ["M9", 172.680, 20.685],
  ["M9", 172.680, 22.685],
  ["M9", 172.680, 24.685],
  ["M9", 172.680, 26.685],
  ["M9", 172.680, 28.685],
  ["M9", 162.680, 114.685],
  ["M9", 162.680, 116.685],
  ["M9", 162.680, 118.685],
  ["M9", 162.680, 120.685],
  ["M9", 162.680, 122.685],
  ["M9", 162.680, 124.685],
  ["M9", 162.680, 126.685],
  ["M9", 162.680, 128.685],
  ["M9", 172.680, 114.685],
  ["M9", 172.680, 116.685],
  ["M9", 172.680, 118.685],
  ["M9", 172.680, 120.685],
  ["M9", 172.680, 122.685],
  ["M9", 172.680, 124.685],
  ["M9", 172.680, 126.685],
  ["M9", 172.680, 128.685]
]
