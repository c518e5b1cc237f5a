# Sign-off power sources of the top: points on the M9 straps under each bump.
# Written by flow/top/power_sources.tcl from the floorplan, for 10 x 3 bumps.

[power.sources]
VDD = [
  ["M9", 163.376, 12.985],
  ["M9", 163.376, 18.985],
  ["M9", 163.376, 24.985],
  ["M9", 156.976, 12.985],
  ["M9", 156.976, 18.985],
  ["M9", 156.976, 24.985],
  ["M9", 265.776, 12.985],
  ["M9", 265.776, 18.985],
  ["M9", 265.776, 24.985],
  ["M9", 259.376, 12.985],
  ["M9", 259.376, 18.985],
  ["M9", 259.376, 24.985],
  ["M9", 252.976, 12.985],
  ["M9", 252.976, 18.985],
  ["M9", 252.976, 24.985],
  ["M9", 361.932, 12.985],
  ["M9", 361.932, 18.985],
  ["M9", 361.932, 24.985],
  ["M9", 105.340, 62.985],
  ["M9", 105.340, 68.985],
  ["M9", 105.340, 74.985],
  ["M9", 214.576, 62.985],
  ["M9", 214.576, 68.985],
  ["M9", 214.576, 74.985],
  ["M9", 208.176, 62.985],
  ["M9", 208.176, 68.985],
  ["M9", 208.176, 74.985],
  ["M9", 310.576, 62.985],
  ["M9", 310.576, 68.985],
  ["M9", 310.576, 74.985],
  ["M9", 304.176, 62.985],
  ["M9", 304.176, 68.985],
  ["M9", 304.176, 74.985],
  ["M9", 59.320, 112.985],
  ["M9", 59.320, 118.985],
  ["M9", 59.320, 124.985],
  ["M9", 163.376, 112.985],
  ["M9", 163.376, 118.985],
  ["M9", 163.376, 124.985],
  ["M9", 156.976, 112.985],
  ["M9", 156.976, 118.985],
  ["M9", 156.976, 124.985],
  ["M9", 265.776, 112.985],
  ["M9", 265.776, 118.985],
  ["M9", 265.776, 124.985],
  ["M9", 259.376, 112.985],
  ["M9", 259.376, 118.985],
  ["M9", 259.376, 124.985],
  ["M9", 252.976, 112.985],
  ["M9", 252.976, 118.985],
  ["M9", 252.976, 124.985],
  ["M9", 453.972, 112.985],
  ["M9", 453.972, 118.985],
  ["M9", 453.972, 124.985],
]
VDD_SW = [
  ["M9", 67.160, 12.985],
  ["M9", 67.160, 18.985],
  ["M9", 67.160, 24.985],
  ["M9", 62.160, 12.985],
  ["M9", 62.160, 18.985],
  ["M9", 62.160, 24.985],
  ["M9", 56.820, 12.985],
  ["M9", 56.820, 18.985],
  ["M9", 56.820, 24.985],
  ["M9", 466.812, 12.985],
  ["M9", 466.812, 18.985],
  ["M9", 466.812, 24.985],
  ["M9", 461.812, 12.985],
  ["M9", 461.812, 18.985],
  ["M9", 461.812, 24.985],
  ["M9", 456.812, 12.985],
  ["M9", 456.812, 18.985],
  ["M9", 456.812, 24.985],
  ["M9", 16.140, 62.985],
  ["M9", 16.140, 68.985],
  ["M9", 16.140, 74.985],
  ["M9", 10.800, 62.985],
  ["M9", 10.800, 68.985],
  ["M9", 10.800, 74.985],
  ["M9", 5.800, 62.985],
  ["M9", 5.800, 68.985],
  ["M9", 5.800, 74.985],
  ["M9", 415.792, 62.985],
  ["M9", 415.792, 68.985],
  ["M9", 415.792, 74.985],
  ["M9", 410.792, 62.985],
  ["M9", 410.792, 68.985],
  ["M9", 410.792, 74.985],
  ["M9", 405.452, 62.985],
  ["M9", 405.452, 68.985],
  ["M9", 405.452, 74.985],
  ["M9", 364.772, 112.985],
  ["M9", 364.772, 118.985],
  ["M9", 364.772, 124.985],
  ["M9", 359.432, 112.985],
  ["M9", 359.432, 118.985],
  ["M9", 359.432, 124.985],
  ["M9", 354.432, 112.985],
  ["M9", 354.432, 118.985],
  ["M9", 354.432, 124.985],
]
VSS = [
  ["M9", 18.640, 12.985],
  ["M9", 18.640, 18.985],
  ["M9", 18.640, 24.985],
  ["M9", 8.300, 12.985],
  ["M9", 8.300, 18.985],
  ["M9", 8.300, 24.985],
  ["M9", 3.300, 12.985],
  ["M9", 3.300, 18.985],
  ["M9", 3.300, 24.985],
  ["M9", 115.680, 12.985],
  ["M9", 115.680, 18.985],
  ["M9", 115.680, 24.985],
  ["M9", 110.680, 12.985],
  ["M9", 110.680, 18.985],
  ["M9", 110.680, 24.985],
  ["M9", 218.376, 12.985],
  ["M9", 218.376, 18.985],
  ["M9", 218.376, 24.985],
  ["M9", 211.976, 12.985],
  ["M9", 211.976, 18.985],
  ["M9", 211.976, 24.985],
  ["M9", 205.576, 12.985],
  ["M9", 205.576, 18.985],
  ["M9", 205.576, 24.985],
  ["M9", 307.976, 12.985],
  ["M9", 307.976, 18.985],
  ["M9", 307.976, 24.985],
  ["M9", 418.292, 12.985],
  ["M9", 418.292, 18.985],
  ["M9", 418.292, 24.985],
  ["M9", 413.292, 12.985],
  ["M9", 413.292, 18.985],
  ["M9", 413.292, 24.985],
  ["M9", 402.952, 12.985],
  ["M9", 402.952, 18.985],
  ["M9", 402.952, 24.985],
  ["M9", 64.660, 62.985],
  ["M9", 64.660, 68.985],
  ["M9", 64.660, 74.985],
  ["M9", 54.320, 62.985],
  ["M9", 54.320, 68.985],
  ["M9", 54.320, 74.985],
  ["M9", 167.176, 62.985],
  ["M9", 167.176, 68.985],
  ["M9", 167.176, 74.985],
  ["M9", 160.776, 62.985],
  ["M9", 160.776, 68.985],
  ["M9", 160.776, 74.985],
  ["M9", 263.176, 62.985],
  ["M9", 263.176, 68.985],
  ["M9", 263.176, 74.985],
  ["M9", 256.776, 62.985],
  ["M9", 256.776, 68.985],
  ["M9", 256.776, 74.985],
  ["M9", 367.272, 62.985],
  ["M9", 367.272, 68.985],
  ["M9", 367.272, 74.985],
  ["M9", 356.932, 62.985],
  ["M9", 356.932, 68.985],
  ["M9", 356.932, 74.985],
  ["M9", 464.312, 62.985],
  ["M9", 464.312, 68.985],
  ["M9", 464.312, 74.985],
  ["M9", 459.312, 62.985],
  ["M9", 459.312, 68.985],
  ["M9", 459.312, 74.985],
  ["M9", 18.640, 112.985],
  ["M9", 18.640, 118.985],
  ["M9", 18.640, 124.985],
  ["M9", 8.300, 112.985],
  ["M9", 8.300, 118.985],
  ["M9", 8.300, 124.985],
  ["M9", 3.300, 112.985],
  ["M9", 3.300, 118.985],
  ["M9", 3.300, 124.985],
  ["M9", 115.680, 112.985],
  ["M9", 115.680, 118.985],
  ["M9", 115.680, 124.985],
  ["M9", 110.680, 112.985],
  ["M9", 110.680, 118.985],
  ["M9", 110.680, 124.985],
  ["M9", 218.376, 112.985],
  ["M9", 218.376, 118.985],
  ["M9", 218.376, 124.985],
  ["M9", 211.976, 112.985],
  ["M9", 211.976, 118.985],
  ["M9", 211.976, 124.985],
  ["M9", 205.576, 112.985],
  ["M9", 205.576, 118.985],
  ["M9", 205.576, 124.985],
  ["M9", 307.976, 112.985],
  ["M9", 307.976, 118.985],
  ["M9", 307.976, 124.985],
  ["M9", 418.292, 112.985],
  ["M9", 418.292, 118.985],
  ["M9", 418.292, 124.985],
  ["M9", 413.292, 112.985],
  ["M9", 413.292, 118.985],
  ["M9", 413.292, 124.985],
  ["M9", 402.952, 112.985],
  ["M9", 402.952, 118.985],
  ["M9", 402.952, 124.985],
]
