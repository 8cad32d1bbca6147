# Written by scripts/power_sources.tcl from the power grid; do not edit.
[power]
sources.VDD = [
  ["M9", 7.680, 11.850],
  ["M9", 7.680, 13.850],
  ["M9", 7.680, 15.850],
  ["M9", 7.680, 17.850],
  ["M9", 7.680, 19.850],
  ["M9", 7.680, 21.850],
  ["M9", 7.680, 23.850],
  ["M9", 7.680, 25.850],
  ["M9", 17.680, 11.850],
  ["M9", 17.680, 13.850],
  ["M9", 17.680, 15.850],
  ["M9", 17.680, 17.850],
  ["M9", 17.680, 19.850],
  ["M9", 17.680, 21.850],
  ["M9", 17.680, 23.850],
  ["M9", 17.680, 25.850],
  ["M9", 7.680, 111.850],
  ["M9", 7.680, 113.850],
  ["M9", 7.680, 115.850],
  ["M9", 7.680, 117.850],
  ["M9", 7.680, 119.850],
  ["M9", 7.680, 121.850],
  ["M9", 7.680, 123.850],
  ["M9", 7.680, 125.850],
  ["M9", 17.680, 111.850],
  ["M9", 17.680, 113.850],
  ["M9", 17.680, 115.850],
  ["M9", 17.680, 117.850],
  ["M9", 17.680, 119.850],
  ["M9", 17.680, 121.850],
  ["M9", 17.680, 123.850],
  ["M9", 17.680, 125.850],
  ["M9", 57.680, 61.850],
  ["M9", 57.680, 63.850],
  ["M9", 57.680, 65.850],
  ["M9", 57.680, 67.850],
  ["M9", 57.680, 69.850],
  ["M9", 57.680, 71.850],
  ["M9", 57.680, 73.850],
  ["M9", 57.680, 75.850],
  ["M9", 67.680, 61.850],
  ["M9", 67.680, 63.850],
  ["M9", 67.680, 65.850],
  ["M9", 67.680, 67.850],
  ["M9", 67.680, 69.850],
  ["M9", 67.680, 71.850],
  ["M9", 67.680, 73.850],
  ["M9", 67.680, 75.850],
  ["M9", 107.680, 11.850],
  ["M9", 107.680, 13.850],
  ["M9", 107.680, 15.850],
  ["M9", 107.680, 17.850],
  ["M9", 107.680, 19.850],
  ["M9", 107.680, 21.850],
  ["M9", 107.680, 23.850],
  ["M9", 107.680, 25.850],
  ["M9", 117.680, 11.850],
  ["M9", 117.680, 13.850],
  ["M9", 117.680, 15.850],
  ["M9", 117.680, 17.850],
  ["M9", 117.680, 19.850],
  ["M9", 117.680, 21.850],
  ["M9", 117.680, 23.850],
  ["M9", 117.680, 25.850],
  ["M9", 107.680, 111.850],
  ["M9", 107.680, 113.850],
  ["M9", 107.680, 115.850],
  ["M9", 107.680, 117.850],
  ["M9", 107.680, 119.850],
  ["M9", 107.680, 121.850],
  ["M9", 107.680, 123.850],
  ["M9", 107.680, 125.850],
  ["M9", 117.680, 111.850],
  ["M9", 117.680, 113.850],
  ["M9", 117.680, 115.850],
  ["M9", 117.680, 117.850],
  ["M9", 117.680, 119.850],
  ["M9", 117.680, 121.850],
  ["M9", 117.680, 123.850],
  ["M9", 117.680, 125.850],
  ["M9", 157.680, 61.850],
  ["M9", 157.680, 63.850],
  ["M9", 157.680, 65.850],
  ["M9", 157.680, 67.850],
  ["M9", 157.680, 69.850],
  ["M9", 157.680, 71.850],
  ["M9", 157.680, 73.850],
  ["M9", 157.680, 75.850],
  ["M9", 167.680, 61.850],
  ["M9", 167.680, 63.850],
  ["M9", 167.680, 65.850],
  ["M9", 167.680, 67.850],
  ["M9", 167.680, 69.850],
  ["M9", 167.680, 71.850],
  ["M9", 167.680, 73.850],
  ["M9", 167.680, 75.850]
]
sources.VSS = [
  ["M9", 12.680, 61.850],
  ["M9", 12.680, 63.850],
  ["M9", 12.680, 65.850],
  ["M9", 12.680, 67.850],
  ["M9", 12.680, 69.850],
  ["M9", 12.680, 71.850],
  ["M9", 12.680, 73.850],
  ["M9", 12.680, 75.850],
  ["M9", 62.680, 11.850],
  ["M9", 62.680, 13.850],
  ["M9", 62.680, 15.850],
  ["M9", 62.680, 17.850],
  ["M9", 62.680, 19.850],
  ["M9", 62.680, 21.850],
  ["M9", 62.680, 23.850],
  ["M9", 62.680, 25.850],
  ["M9", 62.680, 111.850],
  ["M9", 62.680, 113.850],
  ["M9", 62.680, 115.850],
  ["M9", 62.680, 117.850],
  ["M9", 62.680, 119.850],
  ["M9", 62.680, 121.850],
  ["M9", 62.680, 123.850],
  ["M9", 62.680, 125.850],
  ["M9", 112.680, 61.850],
  ["M9", 112.680, 63.850],
  ["M9", 112.680, 65.850],
  ["M9", 112.680, 67.850],
  ["M9", 112.680, 69.850],
  ["M9", 112.680, 71.850],
  ["M9", 112.680, 73.850],
  ["M9", 112.680, 75.850],
  ["M9", 162.680, 11.850],
  ["M9", 162.680, 13.850],
  ["M9", 162.680, 15.850],
  ["M9", 162.680, 17.850],
  ["M9", 162.680, 19.850],
  ["M9", 162.680, 21.850],
  ["M9", 162.680, 23.850],
  ["M9", 162.680, 25.850],
  ["M9", 162.680, 111.850],
  ["M9", 162.680, 113.850],
  ["M9", 162.680, 115.850],
  ["M9", 162.680, 117.850],
  ["M9", 162.680, 119.850],
  ["M9", 162.680, 121.850],
  ["M9", 162.680, 123.850],
  ["M9", 162.680, 125.850]
]
