# Bump feed points for the ir check
# Written by scripts/bump_sources.tcl from the floorplan; do not edit.

[power]
sources.VDD = [["M9", 32.360, 14.140], ["M9", 32.360, 16.140], ["M9", 32.360, 18.140], ["M9", 32.360, 20.140], ["M9", 32.360, 22.140], ["M9", 32.360, 24.140], ["M9", 32.360, 26.140], ["M9", 32.360, 28.140], ["M9", 32.360, 30.140], ["M9", 26.960, 14.140], ["M9", 26.960, 16.140], ["M9", 26.960, 18.140], ["M9", 26.960, 20.140], ["M9", 26.960, 22.140], ["M9", 26.960, 24.140], ["M9", 26.960, 26.140], ["M9", 26.960, 28.140], ["M9", 26.960, 30.140], ["M9", 21.560, 14.140], ["M9", 21.560, 16.140], ["M9", 21.560, 18.140], ["M9", 21.560, 20.140], ["M9", 21.560, 22.140], ["M9", 21.560, 24.140], ["M9", 21.560, 26.140], ["M9", 21.560, 28.140], ["M9", 21.560, 30.140], ["M9", 113.360, 14.140], ["M9", 113.360, 16.140], ["M9", 113.360, 18.140], ["M9", 113.360, 20.140], ["M9", 113.360, 22.140], ["M9", 113.360, 24.140], ["M9", 113.360, 26.140], ["M9", 113.360, 28.140], ["M9", 113.360, 30.140], ["M9", 107.960, 14.140], ["M9", 107.960, 16.140], ["M9", 107.960, 18.140], ["M9", 107.960, 20.140], ["M9", 107.960, 22.140], ["M9", 107.960, 24.140], ["M9", 107.960, 26.140], ["M9", 107.960, 28.140], ["M9", 107.960, 30.140], ["M9", 102.560, 14.140], ["M9", 102.560, 16.140], ["M9", 102.560, 18.140], ["M9", 102.560, 20.140], ["M9", 102.560, 22.140], ["M9", 102.560, 24.140], ["M9", 102.560, 26.140], ["M9", 102.560, 28.140], ["M9", 102.560, 30.140], ["M9", 194.360, 14.140], ["M9", 194.360, 16.140], ["M9", 194.360, 18.140], ["M9", 194.360, 20.140], ["M9", 194.360, 22.140], ["M9", 194.360, 24.140], ["M9", 194.360, 26.140], ["M9", 194.360, 28.140], ["M9", 194.360, 30.140], ["M9", 188.960, 14.140], ["M9", 188.960, 16.140], ["M9", 188.960, 18.140], ["M9", 188.960, 20.140], ["M9", 188.960, 22.140], ["M9", 188.960, 24.140], ["M9", 188.960, 26.140], ["M9", 188.960, 28.140], ["M9", 188.960, 30.140], ["M9", 183.560, 14.140], ["M9", 183.560, 16.140], ["M9", 183.560, 18.140], ["M9", 183.560, 20.140], ["M9", 183.560, 22.140], ["M9", 183.560, 24.140], ["M9", 183.560, 26.140], ["M9", 183.560, 28.140], ["M9", 183.560, 30.140], ["M9", 275.360, 14.140], ["M9", 275.360, 16.140], ["M9", 275.360, 18.140], ["M9", 275.360, 20.140], ["M9", 275.360, 22.140], ["M9", 275.360, 24.140], ["M9", 275.360, 26.140], ["M9", 275.360, 28.140], ["M9", 275.360, 30.140], ["M9", 269.960, 14.140], ["M9", 269.960, 16.140], ["M9", 269.960, 18.140], ["M9", 269.960, 20.140], ["M9", 269.960, 22.140], ["M9", 269.960, 24.140], ["M9", 269.960, 26.140], ["M9", 269.960, 28.140], ["M9", 269.960, 30.140], ["M9", 264.560, 14.140], ["M9", 264.560, 16.140], ["M9", 264.560, 18.140], ["M9", 264.560, 20.140], ["M9", 264.560, 22.140], ["M9", 264.560, 24.140], ["M9", 264.560, 26.140], ["M9", 264.560, 28.140], ["M9", 264.560, 30.140], ["M9", 75.560, 58.420], ["M9", 75.560, 60.420], ["M9", 75.560, 62.420], ["M9", 75.560, 64.420], ["M9", 75.560, 66.420], ["M9", 75.560, 68.420], ["M9", 75.560, 70.420], ["M9", 75.560, 72.420], ["M9", 75.560, 74.420], ["M9", 70.160, 58.420], ["M9", 70.160, 60.420], ["M9", 70.160, 62.420], ["M9", 70.160, 64.420], ["M9", 70.160, 66.420], ["M9", 70.160, 68.420], ["M9", 70.160, 70.420], ["M9", 70.160, 72.420], ["M9", 70.160, 74.420], ["M9", 64.760, 58.420], ["M9", 64.760, 60.420], ["M9", 64.760, 62.420], ["M9", 64.760, 64.420], ["M9", 64.760, 66.420], ["M9", 64.760, 68.420], ["M9", 64.760, 70.420], ["M9", 64.760, 72.420], ["M9", 64.760, 74.420], ["M9", 151.160, 58.420], ["M9", 151.160, 60.420], ["M9", 151.160, 62.420], ["M9", 151.160, 64.420], ["M9", 151.160, 66.420], ["M9", 151.160, 68.420], ["M9", 151.160, 70.420], ["M9", 151.160, 72.420], ["M9", 151.160, 74.420], ["M9", 145.760, 58.420], ["M9", 145.760, 60.420], ["M9", 145.760, 62.420], ["M9", 145.760, 64.420], ["M9", 145.760, 66.420], ["M9", 145.760, 68.420], ["M9", 145.760, 70.420], ["M9", 145.760, 72.420], ["M9", 145.760, 74.420], ["M9", 140.360, 58.420], ["M9", 140.360, 60.420], ["M9", 140.360, 62.420], ["M9", 140.360, 64.420], ["M9", 140.360, 66.420], ["M9", 140.360, 68.420], ["M9", 140.360, 70.420], ["M9", 140.360, 72.420], ["M9", 140.360, 74.420], ["M9", 232.160, 58.420], ["M9", 232.160, 60.420], ["M9", 232.160, 62.420], ["M9", 232.160, 64.420], ["M9", 232.160, 66.420], ["M9", 232.160, 68.420], ["M9", 232.160, 70.420], ["M9", 232.160, 72.420], ["M9", 232.160, 74.420], ["M9", 226.760, 58.420], ["M9", 226.760, 60.420], ["M9", 226.760, 62.420], ["M9", 226.760, 64.420], ["M9", 226.760, 66.420], ["M9", 226.760, 68.420], ["M9", 226.760, 70.420], ["M9", 226.760, 72.420], ["M9", 226.760, 74.420], ["M9", 221.360, 58.420], ["M9", 221.360, 60.420], ["M9", 221.360, 62.420], ["M9", 221.360, 64.420], ["M9", 221.360, 66.420], ["M9", 221.360, 68.420], ["M9", 221.360, 70.420], ["M9", 221.360, 72.420], ["M9", 221.360, 74.420], ["M9", 313.160, 58.420], ["M9", 313.160, 60.420], ["M9", 313.160, 62.420], ["M9", 313.160, 64.420], ["M9", 313.160, 66.420], ["M9", 313.160, 68.420], ["M9", 313.160, 70.420], ["M9", 313.160, 72.420], ["M9", 313.160, 74.420], ["M9", 307.760, 58.420], ["M9", 307.760, 60.420], ["M9", 307.760, 62.420], ["M9", 307.760, 64.420], ["M9", 307.760, 66.420], ["M9", 307.760, 68.420], ["M9", 307.760, 70.420], ["M9", 307.760, 72.420], ["M9", 307.760, 74.420], ["M9", 302.360, 58.420], ["M9", 302.360, 60.420], ["M9", 302.360, 62.420], ["M9", 302.360, 64.420], ["M9", 302.360, 66.420], ["M9", 302.360, 68.420], ["M9", 302.360, 70.420], ["M9", 302.360, 72.420], ["M9", 302.360, 74.420]]
sources.VSS = [["M9", 72.860, 14.140], ["M9", 72.860, 16.140], ["M9", 72.860, 18.140], ["M9", 72.860, 20.140], ["M9", 72.860, 22.140], ["M9", 72.860, 24.140], ["M9", 72.860, 26.140], ["M9", 72.860, 28.140], ["M9", 72.860, 30.140], ["M9", 67.460, 14.140], ["M9", 67.460, 16.140], ["M9", 67.460, 18.140], ["M9", 67.460, 20.140], ["M9", 67.460, 22.140], ["M9", 67.460, 24.140], ["M9", 67.460, 26.140], ["M9", 67.460, 28.140], ["M9", 67.460, 30.140], ["M9", 62.060, 14.140], ["M9", 62.060, 16.140], ["M9", 62.060, 18.140], ["M9", 62.060, 20.140], ["M9", 62.060, 22.140], ["M9", 62.060, 24.140], ["M9", 62.060, 26.140], ["M9", 62.060, 28.140], ["M9", 62.060, 30.140], ["M9", 153.860, 14.140], ["M9", 153.860, 16.140], ["M9", 153.860, 18.140], ["M9", 153.860, 20.140], ["M9", 153.860, 22.140], ["M9", 153.860, 24.140], ["M9", 153.860, 26.140], ["M9", 153.860, 28.140], ["M9", 153.860, 30.140], ["M9", 148.460, 14.140], ["M9", 148.460, 16.140], ["M9", 148.460, 18.140], ["M9", 148.460, 20.140], ["M9", 148.460, 22.140], ["M9", 148.460, 24.140], ["M9", 148.460, 26.140], ["M9", 148.460, 28.140], ["M9", 148.460, 30.140], ["M9", 143.060, 14.140], ["M9", 143.060, 16.140], ["M9", 143.060, 18.140], ["M9", 143.060, 20.140], ["M9", 143.060, 22.140], ["M9", 143.060, 24.140], ["M9", 143.060, 26.140], ["M9", 143.060, 28.140], ["M9", 143.060, 30.140], ["M9", 234.860, 14.140], ["M9", 234.860, 16.140], ["M9", 234.860, 18.140], ["M9", 234.860, 20.140], ["M9", 234.860, 22.140], ["M9", 234.860, 24.140], ["M9", 234.860, 26.140], ["M9", 234.860, 28.140], ["M9", 234.860, 30.140], ["M9", 229.460, 14.140], ["M9", 229.460, 16.140], ["M9", 229.460, 18.140], ["M9", 229.460, 20.140], ["M9", 229.460, 22.140], ["M9", 229.460, 24.140], ["M9", 229.460, 26.140], ["M9", 229.460, 28.140], ["M9", 229.460, 30.140], ["M9", 224.060, 14.140], ["M9", 224.060, 16.140], ["M9", 224.060, 18.140], ["M9", 224.060, 20.140], ["M9", 224.060, 22.140], ["M9", 224.060, 24.140], ["M9", 224.060, 26.140], ["M9", 224.060, 28.140], ["M9", 224.060, 30.140], ["M9", 315.860, 14.140], ["M9", 315.860, 16.140], ["M9", 315.860, 18.140], ["M9", 315.860, 20.140], ["M9", 315.860, 22.140], ["M9", 315.860, 24.140], ["M9", 315.860, 26.140], ["M9", 315.860, 28.140], ["M9", 315.860, 30.140], ["M9", 310.460, 14.140], ["M9", 310.460, 16.140], ["M9", 310.460, 18.140], ["M9", 310.460, 20.140], ["M9", 310.460, 22.140], ["M9", 310.460, 24.140], ["M9", 310.460, 26.140], ["M9", 310.460, 28.140], ["M9", 310.460, 30.140], ["M9", 305.060, 14.140], ["M9", 305.060, 16.140], ["M9", 305.060, 18.140], ["M9", 305.060, 20.140], ["M9", 305.060, 22.140], ["M9", 305.060, 24.140], ["M9", 305.060, 26.140], ["M9", 305.060, 28.140], ["M9", 305.060, 30.140], ["M9", 35.060, 58.420], ["M9", 35.060, 60.420], ["M9", 35.060, 62.420], ["M9", 35.060, 64.420], ["M9", 35.060, 66.420], ["M9", 35.060, 68.420], ["M9", 35.060, 70.420], ["M9", 35.060, 72.420], ["M9", 35.060, 74.420], ["M9", 29.660, 58.420], ["M9", 29.660, 60.420], ["M9", 29.660, 62.420], ["M9", 29.660, 64.420], ["M9", 29.660, 66.420], ["M9", 29.660, 68.420], ["M9", 29.660, 70.420], ["M9", 29.660, 72.420], ["M9", 29.660, 74.420], ["M9", 24.260, 58.420], ["M9", 24.260, 60.420], ["M9", 24.260, 62.420], ["M9", 24.260, 64.420], ["M9", 24.260, 66.420], ["M9", 24.260, 68.420], ["M9", 24.260, 70.420], ["M9", 24.260, 72.420], ["M9", 24.260, 74.420], ["M9", 116.060, 58.420], ["M9", 116.060, 60.420], ["M9", 116.060, 62.420], ["M9", 116.060, 64.420], ["M9", 116.060, 66.420], ["M9", 116.060, 68.420], ["M9", 116.060, 70.420], ["M9", 116.060, 72.420], ["M9", 116.060, 74.420], ["M9", 110.660, 58.420], ["M9", 110.660, 60.420], ["M9", 110.660, 62.420], ["M9", 110.660, 64.420], ["M9", 110.660, 66.420], ["M9", 110.660, 68.420], ["M9", 110.660, 70.420], ["M9", 110.660, 72.420], ["M9", 110.660, 74.420], ["M9", 105.260, 58.420], ["M9", 105.260, 60.420], ["M9", 105.260, 62.420], ["M9", 105.260, 64.420], ["M9", 105.260, 66.420], ["M9", 105.260, 68.420], ["M9", 105.260, 70.420], ["M9", 105.260, 72.420], ["M9", 105.260, 74.420], ["M9", 191.660, 58.420], ["M9", 191.660, 60.420], ["M9", 191.660, 62.420], ["M9", 191.660, 64.420], ["M9", 191.660, 66.420], ["M9", 191.660, 68.420], ["M9", 191.660, 70.420], ["M9", 191.660, 72.420], ["M9", 191.660, 74.420], ["M9", 186.260, 58.420], ["M9", 186.260, 60.420], ["M9", 186.260, 62.420], ["M9", 186.260, 64.420], ["M9", 186.260, 66.420], ["M9", 186.260, 68.420], ["M9", 186.260, 70.420], ["M9", 186.260, 72.420], ["M9", 186.260, 74.420], ["M9", 180.860, 58.420], ["M9", 180.860, 60.420], ["M9", 180.860, 62.420], ["M9", 180.860, 64.420], ["M9", 180.860, 66.420], ["M9", 180.860, 68.420], ["M9", 180.860, 70.420], ["M9", 180.860, 72.420], ["M9", 180.860, 74.420], ["M9", 272.660, 58.420], ["M9", 272.660, 60.420], ["M9", 272.660, 62.420], ["M9", 272.660, 64.420], ["M9", 272.660, 66.420], ["M9", 272.660, 68.420], ["M9", 272.660, 70.420], ["M9", 272.660, 72.420], ["M9", 272.660, 74.420], ["M9", 267.260, 58.420], ["M9", 267.260, 60.420], ["M9", 267.260, 62.420], ["M9", 267.260, 64.420], ["M9", 267.260, 66.420], ["M9", 267.260, 68.420], ["M9", 267.260, 70.420], ["M9", 267.260, 72.420], ["M9", 267.260, 74.420], ["M9", 261.860, 58.420], ["M9", 261.860, 60.420], ["M9", 261.860, 62.420], ["M9", 261.860, 64.420], ["M9", 261.860, 66.420], ["M9", 261.860, 68.420], ["M9", 261.860, 70.420], ["M9", 261.860, 72.420], ["M9", 261.860, 74.420]]
