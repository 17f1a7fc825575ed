# Bump feed points of the top, written by flow/top/bumps.tcl from the gridded top (make bumps-top)
# Die 835.650 x 167.130 um, bumps at a 50 um pitch from (25, 25), VDD and VSS alternating
[power]
sources.VDD = [
  ["M9", 27.200, 25.000],
  ["M9", 27.200, 125.000],
  ["M9", 77.200, 75.000],
  ["M9", 127.200, 25.000],
  ["M9", 127.200, 125.000],
  ["M9", 177.200, 75.000],
  ["M9", 227.200, 25.000],
  ["M9", 227.200, 125.000],
  ["M9", 277.200, 75.000],
  ["M9", 327.200, 25.000],
  ["M9", 327.200, 125.000],
  ["M9", 377.200, 75.000],
  ["M9", 427.200, 25.000],
  ["M9", 427.200, 125.000],
  ["M9", 477.200, 75.000],
  ["M9", 527.200, 25.000],
  ["M9", 527.200, 125.000],
  ["M9", 577.200, 75.000],
  ["M9", 627.200, 25.000],
  ["M9", 627.200, 125.000],
  ["M9", 677.200, 75.000],
  ["M9", 727.200, 25.000],
  ["M9", 727.200, 125.000],
  ["M9", 777.200, 75.000],
  ["M9", 827.200, 25.000],
  ["M9", 827.200, 125.000],
]
sources.VSS = [
  ["M9", 21.200, 75.000],
  ["M9", 71.200, 25.000],
  ["M9", 71.200, 125.000],
  ["M9", 121.200, 75.000],
  ["M9", 171.200, 25.000],
  ["M9", 171.200, 125.000],
  ["M9", 221.200, 75.000],
  ["M9", 271.200, 25.000],
  ["M9", 271.200, 125.000],
  ["M9", 321.200, 75.000],
  ["M9", 371.200, 25.000],
  ["M9", 371.200, 125.000],
  ["M9", 421.200, 75.000],
  ["M9", 471.200, 25.000],
  ["M9", 471.200, 125.000],
  ["M9", 521.200, 75.000],
  ["M9", 571.200, 25.000],
  ["M9", 571.200, 125.000],
  ["M9", 621.200, 75.000],
  ["M9", 671.200, 25.000],
  ["M9", 671.200, 125.000],
  ["M9", 721.200, 75.000],
  ["M9", 771.200, 25.000],
  ["M9", 771.200, 125.000],
  ["M9", 821.200, 75.000],
]
