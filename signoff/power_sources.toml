# Power feed points under the C4 bumps, written by scripts/bump_sources.py from the routed DEF

[power]
sources.VDD = [["M9", 27.46, 14.0], ["M9", 27.46, 20.0], ["M9", 27.46, 26.0], ["M9", 22.06, 14.0], ["M9", 22.06, 20.0], ["M9", 22.06, 26.0], ["M9", 16.66, 14.0], ["M9", 16.66, 20.0], ["M9", 16.66, 26.0], ["M9", 27.46, 94.0], ["M9", 27.46, 100.0], ["M9", 27.46, 106.0], ["M9", 22.06, 94.0], ["M9", 22.06, 100.0], ["M9", 22.06, 106.0], ["M9", 16.66, 94.0], ["M9", 16.66, 100.0], ["M9", 16.66, 106.0], ["M9", 27.46, 174.0], ["M9", 27.46, 180.0], ["M9", 27.46, 186.0], ["M9", 22.06, 174.0], ["M9", 22.06, 180.0], ["M9", 22.06, 186.0], ["M9", 16.66, 174.0], ["M9", 16.66, 180.0], ["M9", 16.66, 186.0], ["M9", 65.26, 54.0], ["M9", 65.26, 60.0], ["M9", 65.26, 66.0], ["M9", 59.86, 54.0], ["M9", 59.86, 60.0], ["M9", 59.86, 66.0], ["M9", 54.46, 54.0], ["M9", 54.46, 60.0], ["M9", 54.46, 66.0], ["M9", 65.26, 134.0], ["M9", 65.26, 140.0], ["M9", 65.26, 146.0], ["M9", 59.86, 134.0], ["M9", 59.86, 140.0], ["M9", 59.86, 146.0], ["M9", 54.46, 134.0], ["M9", 54.46, 140.0], ["M9", 54.46, 146.0], ["M9", 103.06, 14.0], ["M9", 103.06, 20.0], ["M9", 103.06, 26.0], ["M9", 97.66, 14.0], ["M9", 97.66, 20.0], ["M9", 97.66, 26.0], ["M9", 92.26, 14.0], ["M9", 92.26, 20.0], ["M9", 92.26, 26.0], ["M9", 103.06, 94.0], ["M9", 103.06, 100.0], ["M9", 103.06, 106.0], ["M9", 97.66, 94.0], ["M9", 97.66, 100.0], ["M9", 97.66, 106.0], ["M9", 92.26, 94.0], ["M9", 92.26, 100.0], ["M9", 92.26, 106.0], ["M9", 103.06, 174.0], ["M9", 103.06, 180.0], ["M9", 103.06, 186.0], ["M9", 97.66, 174.0], ["M9", 97.66, 180.0], ["M9", 97.66, 186.0], ["M9", 92.26, 174.0], ["M9", 92.26, 180.0], ["M9", 92.26, 186.0], ["M9", 146.26, 54.0], ["M9", 146.26, 60.0], ["M9", 146.26, 66.0], ["M9", 140.86, 54.0], ["M9", 140.86, 60.0], ["M9", 140.86, 66.0], ["M9", 135.46, 54.0], ["M9", 135.46, 60.0], ["M9", 135.46, 66.0], ["M9", 146.26, 134.0], ["M9", 146.26, 140.0], ["M9", 146.26, 146.0], ["M9", 140.86, 134.0], ["M9", 140.86, 140.0], ["M9", 140.86, 146.0], ["M9", 135.46, 134.0], ["M9", 135.46, 140.0], ["M9", 135.46, 146.0], ["M9", 184.06, 14.0], ["M9", 184.06, 20.0], ["M9", 184.06, 26.0], ["M9", 178.66, 14.0], ["M9", 178.66, 20.0], ["M9", 178.66, 26.0], ["M9", 173.26, 14.0], ["M9", 173.26, 20.0], ["M9", 173.26, 26.0], ["M9", 184.06, 94.0], ["M9", 184.06, 100.0], ["M9", 184.06, 106.0], ["M9", 178.66, 94.0], ["M9", 178.66, 100.0], ["M9", 178.66, 106.0], ["M9", 173.26, 94.0], ["M9", 173.26, 100.0], ["M9", 173.26, 106.0], ["M9", 184.06, 174.0], ["M9", 184.06, 180.0], ["M9", 184.06, 186.0], ["M9", 178.66, 174.0], ["M9", 178.66, 180.0], ["M9", 178.66, 186.0], ["M9", 173.26, 174.0], ["M9", 173.26, 180.0], ["M9", 173.26, 186.0], ["M9", 227.26, 54.0], ["M9", 227.26, 60.0], ["M9", 227.26, 66.0], ["M9", 221.86, 54.0], ["M9", 221.86, 60.0], ["M9", 221.86, 66.0], ["M9", 216.46, 54.0], ["M9", 216.46, 60.0], ["M9", 216.46, 66.0], ["M9", 227.26, 134.0], ["M9", 227.26, 140.0], ["M9", 227.26, 146.0], ["M9", 221.86, 134.0], ["M9", 221.86, 140.0], ["M9", 221.86, 146.0], ["M9", 216.46, 134.0], ["M9", 216.46, 140.0], ["M9", 216.46, 146.0], ["M9", 265.06, 14.0], ["M9", 265.06, 20.0], ["M9", 265.06, 26.0], ["M9", 259.66, 14.0], ["M9", 259.66, 20.0], ["M9", 259.66, 26.0], ["M9", 254.26, 14.0], ["M9", 254.26, 20.0], ["M9", 254.26, 26.0], ["M9", 265.06, 94.0], ["M9", 265.06, 100.0], ["M9", 265.06, 106.0], ["M9", 259.66, 94.0], ["M9", 259.66, 100.0], ["M9", 259.66, 106.0], ["M9", 254.26, 94.0], ["M9", 254.26, 100.0], ["M9", 254.26, 106.0], ["M9", 265.06, 174.0], ["M9", 265.06, 180.0], ["M9", 265.06, 186.0], ["M9", 259.66, 174.0], ["M9", 259.66, 180.0], ["M9", 259.66, 186.0], ["M9", 254.26, 174.0], ["M9", 254.26, 180.0], ["M9", 254.26, 186.0]]
sources.VSS = [["M9", 24.76, 54.0], ["M9", 24.76, 60.0], ["M9", 24.76, 66.0], ["M9", 19.36, 54.0], ["M9", 19.36, 60.0], ["M9", 19.36, 66.0], ["M9", 13.96, 54.0], ["M9", 13.96, 60.0], ["M9", 13.96, 66.0], ["M9", 24.76, 134.0], ["M9", 24.76, 140.0], ["M9", 24.76, 146.0], ["M9", 19.36, 134.0], ["M9", 19.36, 140.0], ["M9", 19.36, 146.0], ["M9", 13.96, 134.0], ["M9", 13.96, 140.0], ["M9", 13.96, 146.0], ["M9", 67.96, 14.0], ["M9", 67.96, 20.0], ["M9", 67.96, 26.0], ["M9", 62.56, 14.0], ["M9", 62.56, 20.0], ["M9", 62.56, 26.0], ["M9", 57.16, 14.0], ["M9", 57.16, 20.0], ["M9", 57.16, 26.0], ["M9", 67.96, 94.0], ["M9", 67.96, 100.0], ["M9", 67.96, 106.0], ["M9", 62.56, 94.0], ["M9", 62.56, 100.0], ["M9", 62.56, 106.0], ["M9", 57.16, 94.0], ["M9", 57.16, 100.0], ["M9", 57.16, 106.0], ["M9", 67.96, 174.0], ["M9", 67.96, 180.0], ["M9", 67.96, 186.0], ["M9", 62.56, 174.0], ["M9", 62.56, 180.0], ["M9", 62.56, 186.0], ["M9", 57.16, 174.0], ["M9", 57.16, 180.0], ["M9", 57.16, 186.0], ["M9", 105.76, 54.0], ["M9", 105.76, 60.0], ["M9", 105.76, 66.0], ["M9", 100.36, 54.0], ["M9", 100.36, 60.0], ["M9", 100.36, 66.0], ["M9", 94.96, 54.0], ["M9", 94.96, 60.0], ["M9", 94.96, 66.0], ["M9", 105.76, 134.0], ["M9", 105.76, 140.0], ["M9", 105.76, 146.0], ["M9", 100.36, 134.0], ["M9", 100.36, 140.0], ["M9", 100.36, 146.0], ["M9", 94.96, 134.0], ["M9", 94.96, 140.0], ["M9", 94.96, 146.0], ["M9", 143.56, 14.0], ["M9", 143.56, 20.0], ["M9", 143.56, 26.0], ["M9", 138.16, 14.0], ["M9", 138.16, 20.0], ["M9", 138.16, 26.0], ["M9", 132.76, 14.0], ["M9", 132.76, 20.0], ["M9", 132.76, 26.0], ["M9", 143.56, 94.0], ["M9", 143.56, 100.0], ["M9", 143.56, 106.0], ["M9", 138.16, 94.0], ["M9", 138.16, 100.0], ["M9", 138.16, 106.0], ["M9", 132.76, 94.0], ["M9", 132.76, 100.0], ["M9", 132.76, 106.0], ["M9", 143.56, 174.0], ["M9", 143.56, 180.0], ["M9", 143.56, 186.0], ["M9", 138.16, 174.0], ["M9", 138.16, 180.0], ["M9", 138.16, 186.0], ["M9", 132.76, 174.0], ["M9", 132.76, 180.0], ["M9", 132.76, 186.0], ["M9", 186.76, 54.0], ["M9", 186.76, 60.0], ["M9", 186.76, 66.0], ["M9", 181.36, 54.0], ["M9", 181.36, 60.0], ["M9", 181.36, 66.0], ["M9", 175.96, 54.0], ["M9", 175.96, 60.0], ["M9", 175.96, 66.0], ["M9", 186.76, 134.0], ["M9", 186.76, 140.0], ["M9", 186.76, 146.0], ["M9", 181.36, 134.0], ["M9", 181.36, 140.0], ["M9", 181.36, 146.0], ["M9", 175.96, 134.0], ["M9", 175.96, 140.0], ["M9", 175.96, 146.0], ["M9", 224.56, 14.0], ["M9", 224.56, 20.0], ["M9", 224.56, 26.0], ["M9", 219.16, 14.0], ["M9", 219.16, 20.0], ["M9", 219.16, 26.0], ["M9", 213.76, 14.0], ["M9", 213.76, 20.0], ["M9", 213.76, 26.0], ["M9", 224.56, 94.0], ["M9", 224.56, 100.0], ["M9", 224.56, 106.0], ["M9", 219.16, 94.0], ["M9", 219.16, 100.0], ["M9", 219.16, 106.0], ["M9", 213.76, 94.0], ["M9", 213.76, 100.0], ["M9", 213.76, 106.0], ["M9", 224.56, 174.0], ["M9", 224.56, 180.0], ["M9", 224.56, 186.0], ["M9", 219.16, 174.0], ["M9", 219.16, 180.0], ["M9", 219.16, 186.0], ["M9", 213.76, 174.0], ["M9", 213.76, 180.0], ["M9", 213.76, 186.0], ["M9", 267.76, 54.0], ["M9", 267.76, 60.0], ["M9", 267.76, 66.0], ["M9", 262.36, 54.0], ["M9", 262.36, 60.0], ["M9", 262.36, 66.0], ["M9", 256.96, 54.0], ["M9", 256.96, 60.0], ["M9", 256.96, 66.0], ["M9", 267.76, 134.0], ["M9", 267.76, 140.0], ["M9", 267.76, 146.0], ["M9", 262.36, 134.0], ["M9", 262.36, 140.0], ["M9", 262.36, 146.0], ["M9", 256.96, 134.0], ["M9", 256.96, 140.0], ["M9", 256.96, 146.0]]
