# SoC bumps over the die of releases 1.0 to 1.2, 50 um apart for each
# rail, each taken as the points of the three M9 straps of its rail under a
# 16 um pad
[power]
sources.VDD = [
  ["M9", 11.070, 21.0],
  ["M9", 16.470, 21.0],
  ["M9", 21.870, 21.0],
  ["M9", 65.070, 21.0],
  ["M9", 70.470, 21.0],
  ["M9", 75.870, 21.0],
  ["M9", 113.670, 21.0],
  ["M9", 119.070, 21.0],
  ["M9", 124.470, 21.0],
  ["M9", 162.270, 21.0],
  ["M9", 167.670, 21.0],
  ["M9", 173.070, 21.0],
  ["M9", 11.070, 71.0],
  ["M9", 16.470, 71.0],
  ["M9", 21.870, 71.0],
  ["M9", 65.070, 71.0],
  ["M9", 70.470, 71.0],
  ["M9", 75.870, 71.0],
  ["M9", 113.670, 71.0],
  ["M9", 119.070, 71.0],
  ["M9", 124.470, 71.0],
  ["M9", 162.270, 71.0],
  ["M9", 167.670, 71.0],
  ["M9", 173.070, 71.0],
  ["M9", 11.070, 121.0],
  ["M9", 16.470, 121.0],
  ["M9", 21.870, 121.0],
  ["M9", 65.070, 121.0],
  ["M9", 70.470, 121.0],
  ["M9", 75.870, 121.0],
  ["M9", 113.670, 121.0],
  ["M9", 119.070, 121.0],
  ["M9", 124.470, 121.0],
  ["M9", 162.270, 121.0],
  ["M9", 167.670, 121.0],
  ["M9", 173.070, 121.0]
]
sources.VSS = [
  ["M9", 40.770, 21.0],
  ["M9", 46.170, 21.0],
  ["M9", 51.570, 21.0],
  ["M9", 89.370, 21.0],
  ["M9", 94.770, 21.0],
  ["M9", 100.170, 21.0],
  ["M9", 137.970, 21.0],
  ["M9", 143.370, 21.0],
  ["M9", 148.770, 21.0],
  ["M9", 186.570, 21.0],
  ["M9", 191.970, 21.0],
  ["M9", 197.370, 21.0],
  ["M9", 40.770, 71.0],
  ["M9", 46.170, 71.0],
  ["M9", 51.570, 71.0],
  ["M9", 89.370, 71.0],
  ["M9", 94.770, 71.0],
  ["M9", 100.170, 71.0],
  ["M9", 137.970, 71.0],
  ["M9", 143.370, 71.0],
  ["M9", 148.770, 71.0],
  ["M9", 186.570, 71.0],
  ["M9", 191.970, 71.0],
  ["M9", 197.370, 71.0],
  ["M9", 40.770, 121.0],
  ["M9", 46.170, 121.0],
  ["M9", 51.570, 121.0],
  ["M9", 89.370, 121.0],
  ["M9", 94.770, 121.0],
  ["M9", 100.170, 121.0],
  ["M9", 137.970, 121.0],
  ["M9", 143.370, 121.0],
  ["M9", 148.770, 121.0],
  ["M9", 186.570, 121.0],
  ["M9", 191.970, 121.0],
  ["M9", 197.370, 121.0]
]

