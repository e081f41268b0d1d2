# Oise-MPR top (mpr_top): bump feed points
# Written by scripts/bump_sources.py from the top's DEF, 50 um bump pitch and 16 um pads.
[power]
sources.VDD = [
  ["M9", 5.280, 28.440],
  ["M9", 11.680, 28.440],
  ["M9", 18.080, 28.440],
  ["M9", 5.280, 78.440],
  ["M9", 11.680, 78.440],
  ["M9", 18.080, 78.440],
  ["M9", 5.280, 128.440],
  ["M9", 11.680, 128.440],
  ["M9", 18.080, 128.440],
  ["M9", 5.280, 178.440],
  ["M9", 11.680, 178.440],
  ["M9", 18.080, 178.440],
  ["M9", 5.280, 228.440],
  ["M9", 11.680, 228.440],
  ["M9", 18.080, 228.440],
  ["M9", 56.480, 28.440],
  ["M9", 62.880, 28.440],
  ["M9", 69.280, 28.440],
  ["M9", 56.480, 78.440],
  ["M9", 62.880, 78.440],
  ["M9", 69.280, 78.440],
  ["M9", 56.480, 128.440],
  ["M9", 62.880, 128.440],
  ["M9", 69.280, 128.440],
  ["M9", 56.480, 178.440],
  ["M9", 62.880, 178.440],
  ["M9", 69.280, 178.440],
  ["M9", 56.480, 228.440],
  ["M9", 62.880, 228.440],
  ["M9", 69.280, 228.440],
  ["M9", 107.680, 28.440],
  ["M9", 114.080, 28.440],
  ["M9", 107.680, 78.440],
  ["M9", 114.080, 78.440],
  ["M9", 107.680, 128.440],
  ["M9", 114.080, 128.440],
  ["M9", 107.680, 178.440],
  ["M9", 114.080, 178.440],
  ["M9", 107.680, 228.440],
  ["M9", 114.080, 228.440],
  ["M9", 158.880, 28.440],
  ["M9", 165.280, 28.440],
  ["M9", 158.880, 78.440],
  ["M9", 165.280, 78.440],
  ["M9", 158.880, 128.440],
  ["M9", 165.280, 128.440],
  ["M9", 158.880, 178.440],
  ["M9", 165.280, 178.440],
  ["M9", 158.880, 228.440],
  ["M9", 165.280, 228.440],
  ["M9", 210.080, 28.440],
  ["M9", 216.480, 28.440],
  ["M9", 210.080, 78.440],
  ["M9", 216.480, 78.440],
  ["M9", 210.080, 128.440],
  ["M9", 216.480, 128.440],
  ["M9", 210.080, 178.440],
  ["M9", 216.480, 178.440],
  ["M9", 210.080, 228.440],
  ["M9", 216.480, 228.440],
]
sources.VSS = [
  ["M9", 34.080, 53.440],
  ["M9", 40.480, 53.440],
  ["M9", 34.080, 103.440],
  ["M9", 40.480, 103.440],
  ["M9", 34.080, 153.440],
  ["M9", 40.480, 153.440],
  ["M9", 34.080, 203.440],
  ["M9", 40.480, 203.440],
  ["M9", 34.080, 253.440],
  ["M9", 40.480, 253.440],
  ["M9", 85.280, 53.440],
  ["M9", 91.680, 53.440],
  ["M9", 85.280, 103.440],
  ["M9", 91.680, 103.440],
  ["M9", 85.280, 153.440],
  ["M9", 91.680, 153.440],
  ["M9", 85.280, 203.440],
  ["M9", 91.680, 203.440],
  ["M9", 85.280, 253.440],
  ["M9", 91.680, 253.440],
  ["M9", 130.080, 53.440],
  ["M9", 136.480, 53.440],
  ["M9", 142.880, 53.440],
  ["M9", 130.080, 103.440],
  ["M9", 136.480, 103.440],
  ["M9", 142.880, 103.440],
  ["M9", 130.080, 153.440],
  ["M9", 136.480, 153.440],
  ["M9", 142.880, 153.440],
  ["M9", 130.080, 203.440],
  ["M9", 136.480, 203.440],
  ["M9", 142.880, 203.440],
  ["M9", 130.080, 253.440],
  ["M9", 136.480, 253.440],
  ["M9", 142.880, 253.440],
  ["M9", 181.280, 53.440],
  ["M9", 187.680, 53.440],
  ["M9", 194.080, 53.440],
  ["M9", 181.280, 103.440],
  ["M9", 187.680, 103.440],
  ["M9", 194.080, 103.440],
  ["M9", 181.280, 153.440],
  ["M9", 187.680, 153.440],
  ["M9", 194.080, 153.440],
  ["M9", 181.280, 203.440],
  ["M9", 187.680, 203.440],
  ["M9", 194.080, 203.440],
  ["M9", 181.280, 253.440],
  ["M9", 187.680, 253.440],
  ["M9", 194.080, 253.440],
  ["M9", 232.480, 53.440],
  ["M9", 238.880, 53.440],
  ["M9", 232.480, 103.440],
  ["M9", 238.880, 103.440],
  ["M9", 232.480, 153.440],
  ["M9", 238.880, 153.440],
  ["M9", 232.480, 203.440],
  ["M9", 238.880, 203.440],
  ["M9", 232.480, 253.440],
  ["M9", 238.880, 253.440],
]
