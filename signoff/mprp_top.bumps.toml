# Oise-MPR top (mprp_top): bump feed points
# Written by scripts/bump_sources.py from the top's DEF, 50 um bump pitch and 16 um pads.
[power]
sources.VDD = [
  ["M9", 11.680, 32.220],
  ["M9", 18.080, 32.220],
  ["M9", 24.480, 32.220],
  ["M9", 11.680, 82.220],
  ["M9", 18.080, 82.220],
  ["M9", 24.480, 82.220],
  ["M9", 11.680, 132.220],
  ["M9", 18.080, 132.220],
  ["M9", 24.480, 132.220],
  ["M9", 11.680, 182.220],
  ["M9", 18.080, 182.220],
  ["M9", 24.480, 182.220],
  ["M9", 11.680, 232.220],
  ["M9", 18.080, 232.220],
  ["M9", 24.480, 232.220],
  ["M9", 62.880, 32.220],
  ["M9", 69.280, 32.220],
  ["M9", 62.880, 82.220],
  ["M9", 69.280, 82.220],
  ["M9", 62.880, 132.220],
  ["M9", 69.280, 132.220],
  ["M9", 62.880, 182.220],
  ["M9", 69.280, 182.220],
  ["M9", 62.880, 232.220],
  ["M9", 69.280, 232.220],
  ["M9", 114.080, 32.220],
  ["M9", 120.480, 32.220],
  ["M9", 114.080, 82.220],
  ["M9", 120.480, 82.220],
  ["M9", 114.080, 132.220],
  ["M9", 120.480, 132.220],
  ["M9", 114.080, 182.220],
  ["M9", 120.480, 182.220],
  ["M9", 114.080, 232.220],
  ["M9", 120.480, 232.220],
  ["M9", 158.880, 32.220],
  ["M9", 165.280, 32.220],
  ["M9", 171.680, 32.220],
  ["M9", 158.880, 82.220],
  ["M9", 165.280, 82.220],
  ["M9", 171.680, 82.220],
  ["M9", 158.880, 132.220],
  ["M9", 165.280, 132.220],
  ["M9", 171.680, 132.220],
  ["M9", 158.880, 182.220],
  ["M9", 165.280, 182.220],
  ["M9", 171.680, 182.220],
  ["M9", 158.880, 232.220],
  ["M9", 165.280, 232.220],
  ["M9", 171.680, 232.220],
  ["M9", 210.080, 32.220],
  ["M9", 216.480, 32.220],
  ["M9", 222.880, 32.220],
  ["M9", 210.080, 82.220],
  ["M9", 216.480, 82.220],
  ["M9", 222.880, 82.220],
  ["M9", 210.080, 132.220],
  ["M9", 216.480, 132.220],
  ["M9", 222.880, 132.220],
  ["M9", 210.080, 182.220],
  ["M9", 216.480, 182.220],
  ["M9", 222.880, 182.220],
  ["M9", 210.080, 232.220],
  ["M9", 216.480, 232.220],
  ["M9", 222.880, 232.220],
]
sources.VSS = [
  ["M9", 34.080, 57.220],
  ["M9", 40.480, 57.220],
  ["M9", 46.880, 57.220],
  ["M9", 34.080, 107.220],
  ["M9", 40.480, 107.220],
  ["M9", 46.880, 107.220],
  ["M9", 34.080, 157.220],
  ["M9", 40.480, 157.220],
  ["M9", 46.880, 157.220],
  ["M9", 34.080, 207.220],
  ["M9", 40.480, 207.220],
  ["M9", 46.880, 207.220],
  ["M9", 34.080, 257.220],
  ["M9", 40.480, 257.220],
  ["M9", 46.880, 257.220],
  ["M9", 85.280, 57.220],
  ["M9", 91.680, 57.220],
  ["M9", 98.080, 57.220],
  ["M9", 85.280, 107.220],
  ["M9", 91.680, 107.220],
  ["M9", 98.080, 107.220],
  ["M9", 85.280, 157.220],
  ["M9", 91.680, 157.220],
  ["M9", 98.080, 157.220],
  ["M9", 85.280, 207.220],
  ["M9", 91.680, 207.220],
  ["M9", 98.080, 207.220],
  ["M9", 85.280, 257.220],
  ["M9", 91.680, 257.220],
  ["M9", 98.080, 257.220],
  ["M9", 136.480, 57.220],
  ["M9", 142.880, 57.220],
  ["M9", 149.280, 57.220],
  ["M9", 136.480, 107.220],
  ["M9", 142.880, 107.220],
  ["M9", 149.280, 107.220],
  ["M9", 136.480, 157.220],
  ["M9", 142.880, 157.220],
  ["M9", 149.280, 157.220],
  ["M9", 136.480, 207.220],
  ["M9", 142.880, 207.220],
  ["M9", 149.280, 207.220],
  ["M9", 136.480, 257.220],
  ["M9", 142.880, 257.220],
  ["M9", 149.280, 257.220],
  ["M9", 187.680, 57.220],
  ["M9", 194.080, 57.220],
  ["M9", 187.680, 107.220],
  ["M9", 194.080, 107.220],
  ["M9", 187.680, 157.220],
  ["M9", 194.080, 157.220],
  ["M9", 187.680, 207.220],
  ["M9", 194.080, 207.220],
  ["M9", 187.680, 257.220],
  ["M9", 194.080, 257.220],
  ["M9", 238.880, 57.220],
  ["M9", 245.280, 57.220],
  ["M9", 238.880, 107.220],
  ["M9", 245.280, 107.220],
  ["M9", 238.880, 157.220],
  ["M9", 245.280, 157.220],
  ["M9", 238.880, 207.220],
  ["M9", 245.280, 207.220],
  ["M9", 238.880, 257.220],
  ["M9", 245.280, 257.220],
]
