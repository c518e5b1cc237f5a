# Sign-off power sources of the top: points on the M9 straps under each bump.
# Written by flow/top/power_sources.tcl from the floorplan, for 17 x 3 bumps.

[power.sources]
VDD = [
  ["M9", 171.412, 12.985],
  ["M9", 171.412, 18.985],
  ["M9", 171.412, 24.985],
  ["M9", 366.288, 12.985],
  ["M9", 366.288, 18.985],
  ["M9", 366.288, 24.985],
  ["M9", 359.888, 12.985],
  ["M9", 359.888, 18.985],
  ["M9", 359.888, 24.985],
  ["M9", 468.688, 12.985],
  ["M9", 468.688, 18.985],
  ["M9", 468.688, 24.985],
  ["M9", 462.288, 12.985],
  ["M9", 462.288, 18.985],
  ["M9", 462.288, 24.985],
  ["M9", 561.084, 12.985],
  ["M9", 561.084, 18.985],
  ["M9", 561.084, 24.985],
  ["M9", 765.216, 12.985],
  ["M9", 765.216, 18.985],
  ["M9", 765.216, 24.985],
  ["M9", 120.680, 62.985],
  ["M9", 120.680, 68.985],
  ["M9", 120.680, 74.985],
  ["M9", 321.488, 62.985],
  ["M9", 321.488, 68.985],
  ["M9", 321.488, 74.985],
  ["M9", 315.088, 62.985],
  ["M9", 315.088, 68.985],
  ["M9", 315.088, 74.985],
  ["M9", 309.472, 62.985],
  ["M9", 309.472, 68.985],
  ["M9", 309.472, 74.985],
  ["M9", 417.488, 62.985],
  ["M9", 417.488, 68.985],
  ["M9", 417.488, 74.985],
  ["M9", 411.088, 62.985],
  ["M9", 411.088, 68.985],
  ["M9", 411.088, 74.985],
  ["M9", 507.088, 62.985],
  ["M9", 507.088, 68.985],
  ["M9", 507.088, 74.985],
  ["M9", 719.196, 62.985],
  ["M9", 719.196, 68.985],
  ["M9", 719.196, 74.985],
  ["M9", 59.320, 112.985],
  ["M9", 59.320, 118.985],
  ["M9", 59.320, 124.985],
  ["M9", 263.452, 112.985],
  ["M9", 263.452, 118.985],
  ["M9", 263.452, 124.985],
  ["M9", 366.288, 112.985],
  ["M9", 366.288, 118.985],
  ["M9", 366.288, 124.985],
  ["M9", 359.888, 112.985],
  ["M9", 359.888, 118.985],
  ["M9", 359.888, 124.985],
  ["M9", 468.688, 112.985],
  ["M9", 468.688, 118.985],
  ["M9", 468.688, 124.985],
  ["M9", 462.288, 112.985],
  ["M9", 462.288, 118.985],
  ["M9", 462.288, 124.985],
  ["M9", 668.464, 112.985],
  ["M9", 668.464, 118.985],
  ["M9", 668.464, 124.985],
]
VDD_SW = [
  ["M9", 72.160, 12.985],
  ["M9", 72.160, 18.985],
  ["M9", 72.160, 24.985],
  ["M9", 67.160, 12.985],
  ["M9", 67.160, 18.985],
  ["M9", 67.160, 24.985],
  ["M9", 62.160, 12.985],
  ["M9", 62.160, 18.985],
  ["M9", 62.160, 24.985],
  ["M9", 56.820, 12.985],
  ["M9", 56.820, 18.985],
  ["M9", 56.820, 24.985],
  ["M9", 271.292, 12.985],
  ["M9", 271.292, 18.985],
  ["M9", 271.292, 24.985],
  ["M9", 266.292, 12.985],
  ["M9", 266.292, 18.985],
  ["M9", 266.292, 24.985],
  ["M9", 260.952, 12.985],
  ["M9", 260.952, 18.985],
  ["M9", 260.952, 24.985],
  ["M9", 665.964, 12.985],
  ["M9", 665.964, 18.985],
  ["M9", 665.964, 24.985],
  ["M9", 660.964, 12.985],
  ["M9", 660.964, 18.985],
  ["M9", 660.964, 24.985],
  ["M9", 21.140, 62.985],
  ["M9", 21.140, 68.985],
  ["M9", 21.140, 74.985],
  ["M9", 16.140, 62.985],
  ["M9", 16.140, 68.985],
  ["M9", 16.140, 74.985],
  ["M9", 10.800, 62.985],
  ["M9", 10.800, 68.985],
  ["M9", 10.800, 74.985],
  ["M9", 220.272, 62.985],
  ["M9", 220.272, 68.985],
  ["M9", 220.272, 74.985],
  ["M9", 214.932, 62.985],
  ["M9", 214.932, 68.985],
  ["M9", 214.932, 74.985],
  ["M9", 209.932, 62.985],
  ["M9", 209.932, 68.985],
  ["M9", 209.932, 74.985],
  ["M9", 619.944, 62.985],
  ["M9", 619.944, 68.985],
  ["M9", 619.944, 74.985],
  ["M9", 614.944, 62.985],
  ["M9", 614.944, 68.985],
  ["M9", 614.944, 74.985],
  ["M9", 609.944, 62.985],
  ["M9", 609.944, 68.985],
  ["M9", 609.944, 74.985],
  ["M9", 819.076, 62.985],
  ["M9", 819.076, 68.985],
  ["M9", 819.076, 74.985],
  ["M9", 814.076, 62.985],
  ["M9", 814.076, 68.985],
  ["M9", 814.076, 74.985],
  ["M9", 808.736, 62.985],
  ["M9", 808.736, 68.985],
  ["M9", 808.736, 74.985],
  ["M9", 168.912, 112.985],
  ["M9", 168.912, 118.985],
  ["M9", 168.912, 124.985],
  ["M9", 163.912, 112.985],
  ["M9", 163.912, 118.985],
  ["M9", 163.912, 124.985],
  ["M9", 158.912, 112.985],
  ["M9", 158.912, 118.985],
  ["M9", 158.912, 124.985],
  ["M9", 568.924, 112.985],
  ["M9", 568.924, 118.985],
  ["M9", 568.924, 124.985],
  ["M9", 563.924, 112.985],
  ["M9", 563.924, 118.985],
  ["M9", 563.924, 124.985],
  ["M9", 558.584, 112.985],
  ["M9", 558.584, 118.985],
  ["M9", 558.584, 124.985],
  ["M9", 768.056, 112.985],
  ["M9", 768.056, 118.985],
  ["M9", 768.056, 124.985],
  ["M9", 762.716, 112.985],
  ["M9", 762.716, 118.985],
  ["M9", 762.716, 124.985],
  ["M9", 757.716, 112.985],
  ["M9", 757.716, 118.985],
  ["M9", 757.716, 124.985],
]
VSS = [
  ["M9", 18.640, 12.985],
  ["M9", 18.640, 18.985],
  ["M9", 18.640, 24.985],
  ["M9", 8.300, 12.985],
  ["M9", 8.300, 18.985],
  ["M9", 8.300, 24.985],
  ["M9", 115.680, 12.985],
  ["M9", 115.680, 18.985],
  ["M9", 115.680, 24.985],
  ["M9", 110.680, 12.985],
  ["M9", 110.680, 18.985],
  ["M9", 110.680, 24.985],
  ["M9", 212.432, 12.985],
  ["M9", 212.432, 18.985],
  ["M9", 212.432, 24.985],
  ["M9", 207.432, 12.985],
  ["M9", 207.432, 18.985],
  ["M9", 207.432, 24.985],
  ["M9", 318.888, 12.985],
  ["M9", 318.888, 18.985],
  ["M9", 318.888, 24.985],
  ["M9", 421.288, 12.985],
  ["M9", 421.288, 18.985],
  ["M9", 421.288, 24.985],
  ["M9", 414.888, 12.985],
  ["M9", 414.888, 18.985],
  ["M9", 414.888, 24.985],
  ["M9", 408.488, 12.985],
  ["M9", 408.488, 18.985],
  ["M9", 408.488, 24.985],
  ["M9", 520.404, 12.985],
  ["M9", 520.404, 18.985],
  ["M9", 520.404, 24.985],
  ["M9", 617.444, 12.985],
  ["M9", 617.444, 18.985],
  ["M9", 617.444, 24.985],
  ["M9", 612.444, 12.985],
  ["M9", 612.444, 18.985],
  ["M9", 612.444, 24.985],
  ["M9", 714.196, 12.985],
  ["M9", 714.196, 18.985],
  ["M9", 714.196, 24.985],
  ["M9", 709.196, 12.985],
  ["M9", 709.196, 18.985],
  ["M9", 709.196, 24.985],
  ["M9", 821.576, 12.985],
  ["M9", 821.576, 18.985],
  ["M9", 821.576, 24.985],
  ["M9", 816.576, 12.985],
  ["M9", 816.576, 18.985],
  ["M9", 816.576, 24.985],
  ["M9", 69.660, 62.985],
  ["M9", 69.660, 68.985],
  ["M9", 69.660, 74.985],
  ["M9", 64.660, 62.985],
  ["M9", 64.660, 68.985],
  ["M9", 64.660, 74.985],
  ["M9", 166.412, 62.985],
  ["M9", 166.412, 68.985],
  ["M9", 166.412, 74.985],
  ["M9", 161.412, 62.985],
  ["M9", 161.412, 68.985],
  ["M9", 161.412, 74.985],
  ["M9", 268.792, 62.985],
  ["M9", 268.792, 68.985],
  ["M9", 268.792, 74.985],
  ["M9", 258.452, 62.985],
  ["M9", 258.452, 68.985],
  ["M9", 258.452, 74.985],
  ["M9", 370.088, 62.985],
  ["M9", 370.088, 68.985],
  ["M9", 370.088, 74.985],
  ["M9", 363.688, 62.985],
  ["M9", 363.688, 68.985],
  ["M9", 363.688, 74.985],
  ["M9", 357.288, 62.985],
  ["M9", 357.288, 68.985],
  ["M9", 357.288, 74.985],
  ["M9", 466.088, 62.985],
  ["M9", 466.088, 68.985],
  ["M9", 466.088, 74.985],
  ["M9", 459.688, 62.985],
  ["M9", 459.688, 68.985],
  ["M9", 459.688, 74.985],
  ["M9", 571.424, 62.985],
  ["M9", 571.424, 68.985],
  ["M9", 571.424, 74.985],
  ["M9", 566.424, 62.985],
  ["M9", 566.424, 68.985],
  ["M9", 566.424, 74.985],
  ["M9", 663.464, 62.985],
  ["M9", 663.464, 68.985],
  ["M9", 663.464, 74.985],
  ["M9", 658.464, 62.985],
  ["M9", 658.464, 68.985],
  ["M9", 658.464, 74.985],
  ["M9", 770.556, 62.985],
  ["M9", 770.556, 68.985],
  ["M9", 770.556, 74.985],
  ["M9", 760.216, 62.985],
  ["M9", 760.216, 68.985],
  ["M9", 760.216, 74.985],
  ["M9", 18.640, 112.985],
  ["M9", 18.640, 118.985],
  ["M9", 18.640, 124.985],
  ["M9", 8.300, 112.985],
  ["M9", 8.300, 118.985],
  ["M9", 8.300, 124.985],
  ["M9", 115.680, 112.985],
  ["M9", 115.680, 118.985],
  ["M9", 115.680, 124.985],
  ["M9", 110.680, 112.985],
  ["M9", 110.680, 118.985],
  ["M9", 110.680, 124.985],
  ["M9", 212.432, 112.985],
  ["M9", 212.432, 118.985],
  ["M9", 212.432, 124.985],
  ["M9", 207.432, 112.985],
  ["M9", 207.432, 118.985],
  ["M9", 207.432, 124.985],
  ["M9", 318.888, 112.985],
  ["M9", 318.888, 118.985],
  ["M9", 318.888, 124.985],
  ["M9", 421.288, 112.985],
  ["M9", 421.288, 118.985],
  ["M9", 421.288, 124.985],
  ["M9", 414.888, 112.985],
  ["M9", 414.888, 118.985],
  ["M9", 414.888, 124.985],
  ["M9", 408.488, 112.985],
  ["M9", 408.488, 118.985],
  ["M9", 408.488, 124.985],
  ["M9", 520.404, 112.985],
  ["M9", 520.404, 118.985],
  ["M9", 520.404, 124.985],
  ["M9", 617.444, 112.985],
  ["M9", 617.444, 118.985],
  ["M9", 617.444, 124.985],
  ["M9", 612.444, 112.985],
  ["M9", 612.444, 118.985],
  ["M9", 612.444, 124.985],
  ["M9", 714.196, 112.985],
  ["M9", 714.196, 118.985],
  ["M9", 714.196, 124.985],
  ["M9", 709.196, 112.985],
  ["M9", 709.196, 118.985],
  ["M9", 709.196, 124.985],
  ["M9", 821.576, 112.985],
  ["M9", 821.576, 118.985],
  ["M9", 821.576, 124.985],
  ["M9", 816.576, 112.985],
  ["M9", 816.576, 118.985],
  ["M9", 816.576, 124.985],
]
