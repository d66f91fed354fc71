# the SoC's bumps over the smaller die, in columns 48.6 um and rows 50 um
# apart for each rail as over release 1.1's die, each taken as the points of
# the three M9 straps of its rail under a 16 um pad
[power]
sources.VDD = [
  ["M9", 5.670, 14.26],
  ["M9", 11.070, 14.26],
  ["M9", 16.470, 14.26],
  ["M9", 54.270, 14.26],
  ["M9", 59.670, 14.26],
  ["M9", 65.070, 14.26],
  ["M9", 102.870, 14.26],
  ["M9", 108.270, 14.26],
  ["M9", 113.670, 14.26],
  ["M9", 151.470, 14.26],
  ["M9", 156.870, 14.26],
  ["M9", 162.270, 14.26],
  ["M9", 5.670, 64.26],
  ["M9", 11.070, 64.26],
  ["M9", 16.470, 64.26],
  ["M9", 54.270, 64.26],
  ["M9", 59.670, 64.26],
  ["M9", 65.070, 64.26],
  ["M9", 102.870, 64.26],
  ["M9", 108.270, 64.26],
  ["M9", 113.670, 64.26],
  ["M9", 151.470, 64.26],
  ["M9", 156.870, 64.26],
  ["M9", 162.270, 64.26],
  ["M9", 5.670, 114.26],
  ["M9", 11.070, 114.26],
  ["M9", 16.470, 114.26],
  ["M9", 54.270, 114.26],
  ["M9", 59.670, 114.26],
  ["M9", 65.070, 114.26],
  ["M9", 102.870, 114.26],
  ["M9", 108.270, 114.26],
  ["M9", 113.670, 114.26],
  ["M9", 151.470, 114.26],
  ["M9", 156.870, 114.26],
  ["M9", 162.270, 114.26]
]
sources.VSS = [
  ["M9", 29.970, 14.26],
  ["M9", 35.370, 14.26],
  ["M9", 40.770, 14.26],
  ["M9", 78.570, 14.26],
  ["M9", 83.970, 14.26],
  ["M9", 89.370, 14.26],
  ["M9", 127.170, 14.26],
  ["M9", 132.570, 14.26],
  ["M9", 137.970, 14.26],
  ["M9", 175.770, 14.26],
  ["M9", 181.170, 14.26],
  ["M9", 186.570, 14.26],
  ["M9", 29.970, 64.26],
  ["M9", 35.370, 64.26],
  ["M9", 40.770, 64.26],
  ["M9", 78.570, 64.26],
  ["M9", 83.970, 64.26],
  ["M9", 89.370, 64.26],
  ["M9", 127.170, 64.26],
  ["M9", 132.570, 64.26],
  ["M9", 137.970, 64.26],
  ["M9", 175.770, 64.26],
  ["M9", 181.170, 64.26],
  ["M9", 186.570, 64.26],
  ["M9", 29.970, 114.26],
  ["M9", 35.370, 114.26],
  ["M9", 40.770, 114.26],
  ["M9", 78.570, 114.26],
  ["M9", 83.970, 114.26],
  ["M9", 89.370, 114.26],
  ["M9", 127.170, 114.26],
  ["M9", 132.570, 114.26],
  ["M9", 137.970, 114.26],
  ["M9", 175.770, 114.26],
  ["M9", 181.170, 114.26],
  ["M9", 186.570, 114.26]
]
