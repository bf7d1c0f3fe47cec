# Bump feed points for the ir check
# Written by scripts/bump_sources.tcl from the floorplan; do not edit.

[power]
sources.VDD = [["M9", 32.360, 13.600], ["M9", 32.360, 15.600], ["M9", 32.360, 17.600], ["M9", 32.360, 19.600], ["M9", 32.360, 21.600], ["M9", 32.360, 23.600], ["M9", 32.360, 25.600], ["M9", 32.360, 27.600], ["M9", 32.360, 29.600], ["M9", 26.960, 13.600], ["M9", 26.960, 15.600], ["M9", 26.960, 17.600], ["M9", 26.960, 19.600], ["M9", 26.960, 21.600], ["M9", 26.960, 23.600], ["M9", 26.960, 25.600], ["M9", 26.960, 27.600], ["M9", 26.960, 29.600], ["M9", 21.560, 13.600], ["M9", 21.560, 15.600], ["M9", 21.560, 17.600], ["M9", 21.560, 19.600], ["M9", 21.560, 21.600], ["M9", 21.560, 23.600], ["M9", 21.560, 25.600], ["M9", 21.560, 27.600], ["M9", 21.560, 29.600], ["M9", 113.360, 13.600], ["M9", 113.360, 15.600], ["M9", 113.360, 17.600], ["M9", 113.360, 19.600], ["M9", 113.360, 21.600], ["M9", 113.360, 23.600], ["M9", 113.360, 25.600], ["M9", 113.360, 27.600], ["M9", 113.360, 29.600], ["M9", 107.960, 13.600], ["M9", 107.960, 15.600], ["M9", 107.960, 17.600], ["M9", 107.960, 19.600], ["M9", 107.960, 21.600], ["M9", 107.960, 23.600], ["M9", 107.960, 25.600], ["M9", 107.960, 27.600], ["M9", 107.960, 29.600], ["M9", 102.560, 13.600], ["M9", 102.560, 15.600], ["M9", 102.560, 17.600], ["M9", 102.560, 19.600], ["M9", 102.560, 21.600], ["M9", 102.560, 23.600], ["M9", 102.560, 25.600], ["M9", 102.560, 27.600], ["M9", 102.560, 29.600], ["M9", 194.360, 13.600], ["M9", 194.360, 15.600], ["M9", 194.360, 17.600], ["M9", 194.360, 19.600], ["M9", 194.360, 21.600], ["M9", 194.360, 23.600], ["M9", 194.360, 25.600], ["M9", 194.360, 27.600], ["M9", 194.360, 29.600], ["M9", 188.960, 13.600], ["M9", 188.960, 15.600], ["M9", 188.960, 17.600], ["M9", 188.960, 19.600], ["M9", 188.960, 21.600], ["M9", 188.960, 23.600], ["M9", 188.960, 25.600], ["M9", 188.960, 27.600], ["M9", 188.960, 29.600], ["M9", 183.560, 13.600], ["M9", 183.560, 15.600], ["M9", 183.560, 17.600], ["M9", 183.560, 19.600], ["M9", 183.560, 21.600], ["M9", 183.560, 23.600], ["M9", 183.560, 25.600], ["M9", 183.560, 27.600], ["M9", 183.560, 29.600], ["M9", 275.360, 13.600], ["M9", 275.360, 15.600], ["M9", 275.360, 17.600], ["M9", 275.360, 19.600], ["M9", 275.360, 21.600], ["M9", 275.360, 23.600], ["M9", 275.360, 25.600], ["M9", 275.360, 27.600], ["M9", 275.360, 29.600], ["M9", 269.960, 13.600], ["M9", 269.960, 15.600], ["M9", 269.960, 17.600], ["M9", 269.960, 19.600], ["M9", 269.960, 21.600], ["M9", 269.960, 23.600], ["M9", 269.960, 25.600], ["M9", 269.960, 27.600], ["M9", 269.960, 29.600], ["M9", 264.560, 13.600], ["M9", 264.560, 15.600], ["M9", 264.560, 17.600], ["M9", 264.560, 19.600], ["M9", 264.560, 21.600], ["M9", 264.560, 23.600], ["M9", 264.560, 25.600], ["M9", 264.560, 27.600], ["M9", 264.560, 29.600], ["M9", 75.560, 56.800], ["M9", 75.560, 58.800], ["M9", 75.560, 60.800], ["M9", 75.560, 62.800], ["M9", 75.560, 64.800], ["M9", 75.560, 66.800], ["M9", 75.560, 68.800], ["M9", 75.560, 70.800], ["M9", 75.560, 72.800], ["M9", 70.160, 56.800], ["M9", 70.160, 58.800], ["M9", 70.160, 60.800], ["M9", 70.160, 62.800], ["M9", 70.160, 64.800], ["M9", 70.160, 66.800], ["M9", 70.160, 68.800], ["M9", 70.160, 70.800], ["M9", 70.160, 72.800], ["M9", 64.760, 56.800], ["M9", 64.760, 58.800], ["M9", 64.760, 60.800], ["M9", 64.760, 62.800], ["M9", 64.760, 64.800], ["M9", 64.760, 66.800], ["M9", 64.760, 68.800], ["M9", 64.760, 70.800], ["M9", 64.760, 72.800], ["M9", 151.160, 56.800], ["M9", 151.160, 58.800], ["M9", 151.160, 60.800], ["M9", 151.160, 62.800], ["M9", 151.160, 64.800], ["M9", 151.160, 66.800], ["M9", 151.160, 68.800], ["M9", 151.160, 70.800], ["M9", 151.160, 72.800], ["M9", 145.760, 56.800], ["M9", 145.760, 58.800], ["M9", 145.760, 60.800], ["M9", 145.760, 62.800], ["M9", 145.760, 64.800], ["M9", 145.760, 66.800], ["M9", 145.760, 68.800], ["M9", 145.760, 70.800], ["M9", 145.760, 72.800], ["M9", 140.360, 56.800], ["M9", 140.360, 58.800], ["M9", 140.360, 60.800], ["M9", 140.360, 62.800], ["M9", 140.360, 64.800], ["M9", 140.360, 66.800], ["M9", 140.360, 68.800], ["M9", 140.360, 70.800], ["M9", 140.360, 72.800], ["M9", 232.160, 56.800], ["M9", 232.160, 58.800], ["M9", 232.160, 60.800], ["M9", 232.160, 62.800], ["M9", 232.160, 64.800], ["M9", 232.160, 66.800], ["M9", 232.160, 68.800], ["M9", 232.160, 70.800], ["M9", 232.160, 72.800], ["M9", 226.760, 56.800], ["M9", 226.760, 58.800], ["M9", 226.760, 60.800], ["M9", 226.760, 62.800], ["M9", 226.760, 64.800], ["M9", 226.760, 66.800], ["M9", 226.760, 68.800], ["M9", 226.760, 70.800], ["M9", 226.760, 72.800], ["M9", 221.360, 56.800], ["M9", 221.360, 58.800], ["M9", 221.360, 60.800], ["M9", 221.360, 62.800], ["M9", 221.360, 64.800], ["M9", 221.360, 66.800], ["M9", 221.360, 68.800], ["M9", 221.360, 70.800], ["M9", 221.360, 72.800], ["M9", 313.160, 56.800], ["M9", 313.160, 58.800], ["M9", 313.160, 60.800], ["M9", 313.160, 62.800], ["M9", 313.160, 64.800], ["M9", 313.160, 66.800], ["M9", 313.160, 68.800], ["M9", 313.160, 70.800], ["M9", 313.160, 72.800], ["M9", 307.760, 56.800], ["M9", 307.760, 58.800], ["M9", 307.760, 60.800], ["M9", 307.760, 62.800], ["M9", 307.760, 64.800], ["M9", 307.760, 66.800], ["M9", 307.760, 68.800], ["M9", 307.760, 70.800], ["M9", 307.760, 72.800], ["M9", 302.360, 56.800], ["M9", 302.360, 58.800], ["M9", 302.360, 60.800], ["M9", 302.360, 62.800], ["M9", 302.360, 64.800], ["M9", 302.360, 66.800], ["M9", 302.360, 68.800], ["M9", 302.360, 70.800], ["M9", 302.360, 72.800]]
sources.VSS = [["M9", 72.860, 13.600], ["M9", 72.860, 15.600], ["M9", 72.860, 17.600], ["M9", 72.860, 19.600], ["M9", 72.860, 21.600], ["M9", 72.860, 23.600], ["M9", 72.860, 25.600], ["M9", 72.860, 27.600], ["M9", 72.860, 29.600], ["M9", 67.460, 13.600], ["M9", 67.460, 15.600], ["M9", 67.460, 17.600], ["M9", 67.460, 19.600], ["M9", 67.460, 21.600], ["M9", 67.460, 23.600], ["M9", 67.460, 25.600], ["M9", 67.460, 27.600], ["M9", 67.460, 29.600], ["M9", 62.060, 13.600], ["M9", 62.060, 15.600], ["M9", 62.060, 17.600], ["M9", 62.060, 19.600], ["M9", 62.060, 21.600], ["M9", 62.060, 23.600], ["M9", 62.060, 25.600], ["M9", 62.060, 27.600], ["M9", 62.060, 29.600], ["M9", 153.860, 13.600], ["M9", 153.860, 15.600], ["M9", 153.860, 17.600], ["M9", 153.860, 19.600], ["M9", 153.860, 21.600], ["M9", 153.860, 23.600], ["M9", 153.860, 25.600], ["M9", 153.860, 27.600], ["M9", 153.860, 29.600], ["M9", 148.460, 13.600], ["M9", 148.460, 15.600], ["M9", 148.460, 17.600], ["M9", 148.460, 19.600], ["M9", 148.460, 21.600], ["M9", 148.460, 23.600], ["M9", 148.460, 25.600], ["M9", 148.460, 27.600], ["M9", 148.460, 29.600], ["M9", 143.060, 13.600], ["M9", 143.060, 15.600], ["M9", 143.060, 17.600], ["M9", 143.060, 19.600], ["M9", 143.060, 21.600], ["M9", 143.060, 23.600], ["M9", 143.060, 25.600], ["M9", 143.060, 27.600], ["M9", 143.060, 29.600], ["M9", 234.860, 13.600], ["M9", 234.860, 15.600], ["M9", 234.860, 17.600], ["M9", 234.860, 19.600], ["M9", 234.860, 21.600], ["M9", 234.860, 23.600], ["M9", 234.860, 25.600], ["M9", 234.860, 27.600], ["M9", 234.860, 29.600], ["M9", 229.460, 13.600], ["M9", 229.460, 15.600], ["M9", 229.460, 17.600], ["M9", 229.460, 19.600], ["M9", 229.460, 21.600], ["M9", 229.460, 23.600], ["M9", 229.460, 25.600], ["M9", 229.460, 27.600], ["M9", 229.460, 29.600], ["M9", 224.060, 13.600], ["M9", 224.060, 15.600], ["M9", 224.060, 17.600], ["M9", 224.060, 19.600], ["M9", 224.060, 21.600], ["M9", 224.060, 23.600], ["M9", 224.060, 25.600], ["M9", 224.060, 27.600], ["M9", 224.060, 29.600], ["M9", 310.460, 13.600], ["M9", 310.460, 15.600], ["M9", 310.460, 17.600], ["M9", 310.460, 19.600], ["M9", 310.460, 21.600], ["M9", 310.460, 23.600], ["M9", 310.460, 25.600], ["M9", 310.460, 27.600], ["M9", 310.460, 29.600], ["M9", 305.060, 13.600], ["M9", 305.060, 15.600], ["M9", 305.060, 17.600], ["M9", 305.060, 19.600], ["M9", 305.060, 21.600], ["M9", 305.060, 23.600], ["M9", 305.060, 25.600], ["M9", 305.060, 27.600], ["M9", 305.060, 29.600], ["M9", 35.060, 56.800], ["M9", 35.060, 58.800], ["M9", 35.060, 60.800], ["M9", 35.060, 62.800], ["M9", 35.060, 64.800], ["M9", 35.060, 66.800], ["M9", 35.060, 68.800], ["M9", 35.060, 70.800], ["M9", 35.060, 72.800], ["M9", 29.660, 56.800], ["M9", 29.660, 58.800], ["M9", 29.660, 60.800], ["M9", 29.660, 62.800], ["M9", 29.660, 64.800], ["M9", 29.660, 66.800], ["M9", 29.660, 68.800], ["M9", 29.660, 70.800], ["M9", 29.660, 72.800], ["M9", 24.260, 56.800], ["M9", 24.260, 58.800], ["M9", 24.260, 60.800], ["M9", 24.260, 62.800], ["M9", 24.260, 64.800], ["M9", 24.260, 66.800], ["M9", 24.260, 68.800], ["M9", 24.260, 70.800], ["M9", 24.260, 72.800], ["M9", 110.660, 56.800], ["M9", 110.660, 58.800], ["M9", 110.660, 60.800], ["M9", 110.660, 62.800], ["M9", 110.660, 64.800], ["M9", 110.660, 66.800], ["M9", 110.660, 68.800], ["M9", 110.660, 70.800], ["M9", 110.660, 72.800], ["M9", 105.260, 56.800], ["M9", 105.260, 58.800], ["M9", 105.260, 60.800], ["M9", 105.260, 62.800], ["M9", 105.260, 64.800], ["M9", 105.260, 66.800], ["M9", 105.260, 68.800], ["M9", 105.260, 70.800], ["M9", 105.260, 72.800], ["M9", 99.860, 56.800], ["M9", 99.860, 58.800], ["M9", 99.860, 60.800], ["M9", 99.860, 62.800], ["M9", 99.860, 64.800], ["M9", 99.860, 66.800], ["M9", 99.860, 68.800], ["M9", 99.860, 70.800], ["M9", 99.860, 72.800], ["M9", 191.660, 56.800], ["M9", 191.660, 58.800], ["M9", 191.660, 60.800], ["M9", 191.660, 62.800], ["M9", 191.660, 64.800], ["M9", 191.660, 66.800], ["M9", 191.660, 68.800], ["M9", 191.660, 70.800], ["M9", 191.660, 72.800], ["M9", 186.260, 56.800], ["M9", 186.260, 58.800], ["M9", 186.260, 60.800], ["M9", 186.260, 62.800], ["M9", 186.260, 64.800], ["M9", 186.260, 66.800], ["M9", 186.260, 68.800], ["M9", 186.260, 70.800], ["M9", 186.260, 72.800], ["M9", 180.860, 56.800], ["M9", 180.860, 58.800], ["M9", 180.860, 60.800], ["M9", 180.860, 62.800], ["M9", 180.860, 64.800], ["M9", 180.860, 66.800], ["M9", 180.860, 68.800], ["M9", 180.860, 70.800], ["M9", 180.860, 72.800], ["M9", 272.660, 56.800], ["M9", 272.660, 58.800], ["M9", 272.660, 60.800], ["M9", 272.660, 62.800], ["M9", 272.660, 64.800], ["M9", 272.660, 66.800], ["M9", 272.660, 68.800], ["M9", 272.660, 70.800], ["M9", 272.660, 72.800], ["M9", 267.260, 56.800], ["M9", 267.260, 58.800], ["M9", 267.260, 60.800], ["M9", 267.260, 62.800], ["M9", 267.260, 64.800], ["M9", 267.260, 66.800], ["M9", 267.260, 68.800], ["M9", 267.260, 70.800], ["M9", 267.260, 72.800], ["M9", 261.860, 56.800], ["M9", 261.860, 58.800], ["M9", 261.860, 60.800], ["M9", 261.860, 62.800], ["M9", 261.860, 64.800], ["M9", 261.860, 66.800], ["M9", 261.860, 68.800], ["M9", 261.860, 70.800], ["M9", 261.860, 72.800]]
