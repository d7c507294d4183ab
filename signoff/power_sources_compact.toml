# Power feed points under the copper pillar bumps, written by scripts/bump_sources.py from the routed DEF

[power]
sources.VDD = [["M9", 16.66, 12.305], ["M9", 16.66, 14.305], ["M9", 16.66, 16.305], ["M9", 16.66, 18.305], ["M9", 16.66, 20.305], ["M9", 16.66, 22.305], ["M9", 16.66, 24.305], ["M9", 16.66, 26.305], ["M9", 16.66, 28.305], ["M9", 11.26, 12.305], ["M9", 11.26, 14.305], ["M9", 11.26, 16.305], ["M9", 11.26, 18.305], ["M9", 11.26, 20.305], ["M9", 11.26, 22.305], ["M9", 11.26, 24.305], ["M9", 11.26, 26.305], ["M9", 11.26, 28.305], ["M9", 5.86, 12.305], ["M9", 5.86, 14.305], ["M9", 5.86, 16.305], ["M9", 5.86, 18.305], ["M9", 5.86, 20.305], ["M9", 5.86, 22.305], ["M9", 5.86, 24.305], ["M9", 5.86, 26.305], ["M9", 5.86, 28.305], ["M9", 16.66, 92.305], ["M9", 16.66, 94.305], ["M9", 16.66, 96.305], ["M9", 16.66, 98.305], ["M9", 16.66, 100.305], ["M9", 16.66, 102.305], ["M9", 16.66, 104.305], ["M9", 16.66, 106.305], ["M9", 16.66, 108.305], ["M9", 11.26, 92.305], ["M9", 11.26, 94.305], ["M9", 11.26, 96.305], ["M9", 11.26, 98.305], ["M9", 11.26, 100.305], ["M9", 11.26, 102.305], ["M9", 11.26, 104.305], ["M9", 11.26, 106.305], ["M9", 11.26, 108.305], ["M9", 5.86, 92.305], ["M9", 5.86, 94.305], ["M9", 5.86, 96.305], ["M9", 5.86, 98.305], ["M9", 5.86, 100.305], ["M9", 5.86, 102.305], ["M9", 5.86, 104.305], ["M9", 5.86, 106.305], ["M9", 5.86, 108.305], ["M9", 16.66, 172.305], ["M9", 16.66, 174.305], ["M9", 16.66, 176.305], ["M9", 16.66, 178.305], ["M9", 16.66, 180.305], ["M9", 16.66, 182.305], ["M9", 16.66, 184.305], ["M9", 16.66, 186.305], ["M9", 16.66, 188.305], ["M9", 11.26, 172.305], ["M9", 11.26, 174.305], ["M9", 11.26, 176.305], ["M9", 11.26, 178.305], ["M9", 11.26, 180.305], ["M9", 11.26, 182.305], ["M9", 11.26, 184.305], ["M9", 11.26, 186.305], ["M9", 11.26, 188.305], ["M9", 5.86, 172.305], ["M9", 5.86, 174.305], ["M9", 5.86, 176.305], ["M9", 5.86, 178.305], ["M9", 5.86, 180.305], ["M9", 5.86, 182.305], ["M9", 5.86, 184.305], ["M9", 5.86, 186.305], ["M9", 5.86, 188.305], ["M9", 54.46, 52.305], ["M9", 54.46, 54.305], ["M9", 54.46, 56.305], ["M9", 54.46, 58.305], ["M9", 54.46, 60.305], ["M9", 54.46, 62.305], ["M9", 54.46, 64.305], ["M9", 54.46, 66.305], ["M9", 54.46, 68.305], ["M9", 49.06, 52.305], ["M9", 49.06, 54.305], ["M9", 49.06, 56.305], ["M9", 49.06, 58.305], ["M9", 49.06, 60.305], ["M9", 49.06, 62.305], ["M9", 49.06, 64.305], ["M9", 49.06, 66.305], ["M9", 49.06, 68.305], ["M9", 43.66, 52.305], ["M9", 43.66, 54.305], ["M9", 43.66, 56.305], ["M9", 43.66, 58.305], ["M9", 43.66, 60.305], ["M9", 43.66, 62.305], ["M9", 43.66, 64.305], ["M9", 43.66, 66.305], ["M9", 43.66, 68.305], ["M9", 54.46, 132.305], ["M9", 54.46, 134.305], ["M9", 54.46, 136.305], ["M9", 54.46, 138.305], ["M9", 54.46, 140.305], ["M9", 54.46, 142.305], ["M9", 54.46, 144.305], ["M9", 54.46, 146.305], ["M9", 54.46, 148.305], ["M9", 49.06, 132.305], ["M9", 49.06, 134.305], ["M9", 49.06, 136.305], ["M9", 49.06, 138.305], ["M9", 49.06, 140.305], ["M9", 49.06, 142.305], ["M9", 49.06, 144.305], ["M9", 49.06, 146.305], ["M9", 49.06, 148.305], ["M9", 43.66, 132.305], ["M9", 43.66, 134.305], ["M9", 43.66, 136.305], ["M9", 43.66, 138.305], ["M9", 43.66, 140.305], ["M9", 43.66, 142.305], ["M9", 43.66, 144.305], ["M9", 43.66, 146.305], ["M9", 43.66, 148.305], ["M9", 97.66, 12.305], ["M9", 97.66, 14.305], ["M9", 97.66, 16.305], ["M9", 97.66, 18.305], ["M9", 97.66, 20.305], ["M9", 97.66, 22.305], ["M9", 97.66, 24.305], ["M9", 97.66, 26.305], ["M9", 97.66, 28.305], ["M9", 92.26, 12.305], ["M9", 92.26, 14.305], ["M9", 92.26, 16.305], ["M9", 92.26, 18.305], ["M9", 92.26, 20.305], ["M9", 92.26, 22.305], ["M9", 92.26, 24.305], ["M9", 92.26, 26.305], ["M9", 92.26, 28.305], ["M9", 86.86, 12.305], ["M9", 86.86, 14.305], ["M9", 86.86, 16.305], ["M9", 86.86, 18.305], ["M9", 86.86, 20.305], ["M9", 86.86, 22.305], ["M9", 86.86, 24.305], ["M9", 86.86, 26.305], ["M9", 86.86, 28.305], ["M9", 97.66, 92.305], ["M9", 97.66, 94.305], ["M9", 97.66, 96.305], ["M9", 97.66, 98.305], ["M9", 97.66, 100.305], ["M9", 97.66, 102.305], ["M9", 97.66, 104.305], ["M9", 97.66, 106.305], ["M9", 97.66, 108.305], ["M9", 92.26, 92.305], ["M9", 92.26, 94.305], ["M9", 92.26, 96.305], ["M9", 92.26, 98.305], ["M9", 92.26, 100.305], ["M9", 92.26, 102.305], ["M9", 92.26, 104.305], ["M9", 92.26, 106.305], ["M9", 92.26, 108.305], ["M9", 86.86, 92.305], ["M9", 86.86, 94.305], ["M9", 86.86, 96.305], ["M9", 86.86, 98.305], ["M9", 86.86, 100.305], ["M9", 86.86, 102.305], ["M9", 86.86, 104.305], ["M9", 86.86, 106.305], ["M9", 86.86, 108.305], ["M9", 97.66, 172.305], ["M9", 97.66, 174.305], ["M9", 97.66, 176.305], ["M9", 97.66, 178.305], ["M9", 97.66, 180.305], ["M9", 97.66, 182.305], ["M9", 97.66, 184.305], ["M9", 97.66, 186.305], ["M9", 97.66, 188.305], ["M9", 92.26, 172.305], ["M9", 92.26, 174.305], ["M9", 92.26, 176.305], ["M9", 92.26, 178.305], ["M9", 92.26, 180.305], ["M9", 92.26, 182.305], ["M9", 92.26, 184.305], ["M9", 92.26, 186.305], ["M9", 92.26, 188.305], ["M9", 86.86, 172.305], ["M9", 86.86, 174.305], ["M9", 86.86, 176.305], ["M9", 86.86, 178.305], ["M9", 86.86, 180.305], ["M9", 86.86, 182.305], ["M9", 86.86, 184.305], ["M9", 86.86, 186.305], ["M9", 86.86, 188.305], ["M9", 135.46, 52.305], ["M9", 135.46, 54.305], ["M9", 135.46, 56.305], ["M9", 135.46, 58.305], ["M9", 135.46, 60.305], ["M9", 135.46, 62.305], ["M9", 135.46, 64.305], ["M9", 135.46, 66.305], ["M9", 135.46, 68.305], ["M9", 130.06, 52.305], ["M9", 130.06, 54.305], ["M9", 130.06, 56.305], ["M9", 130.06, 58.305], ["M9", 130.06, 60.305], ["M9", 130.06, 62.305], ["M9", 130.06, 64.305], ["M9", 130.06, 66.305], ["M9", 130.06, 68.305], ["M9", 124.66, 52.305], ["M9", 124.66, 54.305], ["M9", 124.66, 56.305], ["M9", 124.66, 58.305], ["M9", 124.66, 60.305], ["M9", 124.66, 62.305], ["M9", 124.66, 64.305], ["M9", 124.66, 66.305], ["M9", 124.66, 68.305], ["M9", 135.46, 132.305], ["M9", 135.46, 134.305], ["M9", 135.46, 136.305], ["M9", 135.46, 138.305], ["M9", 135.46, 140.305], ["M9", 135.46, 142.305], ["M9", 135.46, 144.305], ["M9", 135.46, 146.305], ["M9", 135.46, 148.305], ["M9", 130.06, 132.305], ["M9", 130.06, 134.305], ["M9", 130.06, 136.305], ["M9", 130.06, 138.305], ["M9", 130.06, 140.305], ["M9", 130.06, 142.305], ["M9", 130.06, 144.305], ["M9", 130.06, 146.305], ["M9", 130.06, 148.305], ["M9", 124.66, 132.305], ["M9", 124.66, 134.305], ["M9", 124.66, 136.305], ["M9", 124.66, 138.305], ["M9", 124.66, 140.305], ["M9", 124.66, 142.305], ["M9", 124.66, 144.305], ["M9", 124.66, 146.305], ["M9", 124.66, 148.305], ["M9", 173.26, 12.305], ["M9", 173.26, 14.305], ["M9", 173.26, 16.305], ["M9", 173.26, 18.305], ["M9", 173.26, 20.305], ["M9", 173.26, 22.305], ["M9", 173.26, 24.305], ["M9", 173.26, 26.305], ["M9", 173.26, 28.305], ["M9", 167.86, 12.305], ["M9", 167.86, 14.305], ["M9", 167.86, 16.305], ["M9", 167.86, 18.305], ["M9", 167.86, 20.305], ["M9", 167.86, 22.305], ["M9", 167.86, 24.305], ["M9", 167.86, 26.305], ["M9", 167.86, 28.305], ["M9", 173.26, 92.305], ["M9", 173.26, 94.305], ["M9", 173.26, 96.305], ["M9", 173.26, 98.305], ["M9", 173.26, 100.305], ["M9", 173.26, 102.305], ["M9", 173.26, 104.305], ["M9", 173.26, 106.305], ["M9", 173.26, 108.305], ["M9", 167.86, 92.305], ["M9", 167.86, 94.305], ["M9", 167.86, 96.305], ["M9", 167.86, 98.305], ["M9", 167.86, 100.305], ["M9", 167.86, 102.305], ["M9", 167.86, 104.305], ["M9", 167.86, 106.305], ["M9", 167.86, 108.305], ["M9", 173.26, 172.305], ["M9", 173.26, 174.305], ["M9", 173.26, 176.305], ["M9", 173.26, 178.305], ["M9", 173.26, 180.305], ["M9", 173.26, 182.305], ["M9", 173.26, 184.305], ["M9", 173.26, 186.305], ["M9", 173.26, 188.305], ["M9", 167.86, 172.305], ["M9", 167.86, 174.305], ["M9", 167.86, 176.305], ["M9", 167.86, 178.305], ["M9", 167.86, 180.305], ["M9", 167.86, 182.305], ["M9", 167.86, 184.305], ["M9", 167.86, 186.305], ["M9", 167.86, 188.305], ["M9", 216.46, 52.305], ["M9", 216.46, 54.305], ["M9", 216.46, 56.305], ["M9", 216.46, 58.305], ["M9", 216.46, 60.305], ["M9", 216.46, 62.305], ["M9", 216.46, 64.305], ["M9", 216.46, 66.305], ["M9", 216.46, 68.305], ["M9", 211.06, 52.305], ["M9", 211.06, 54.305], ["M9", 211.06, 56.305], ["M9", 211.06, 58.305], ["M9", 211.06, 60.305], ["M9", 211.06, 62.305], ["M9", 211.06, 64.305], ["M9", 211.06, 66.305], ["M9", 211.06, 68.305], ["M9", 205.66, 52.305], ["M9", 205.66, 54.305], ["M9", 205.66, 56.305], ["M9", 205.66, 58.305], ["M9", 205.66, 60.305], ["M9", 205.66, 62.305], ["M9", 205.66, 64.305], ["M9", 205.66, 66.305], ["M9", 205.66, 68.305], ["M9", 216.46, 132.305], ["M9", 216.46, 134.305], ["M9", 216.46, 136.305], ["M9", 216.46, 138.305], ["M9", 216.46, 140.305], ["M9", 216.46, 142.305], ["M9", 216.46, 144.305], ["M9", 216.46, 146.305], ["M9", 216.46, 148.305], ["M9", 211.06, 132.305], ["M9", 211.06, 134.305], ["M9", 211.06, 136.305], ["M9", 211.06, 138.305], ["M9", 211.06, 140.305], ["M9", 211.06, 142.305], ["M9", 211.06, 144.305], ["M9", 211.06, 146.305], ["M9", 211.06, 148.305], ["M9", 205.66, 132.305], ["M9", 205.66, 134.305], ["M9", 205.66, 136.305], ["M9", 205.66, 138.305], ["M9", 205.66, 140.305], ["M9", 205.66, 142.305], ["M9", 205.66, 144.305], ["M9", 205.66, 146.305], ["M9", 205.66, 148.305], ["M9", 254.26, 12.305], ["M9", 254.26, 14.305], ["M9", 254.26, 16.305], ["M9", 254.26, 18.305], ["M9", 254.26, 20.305], ["M9", 254.26, 22.305], ["M9", 254.26, 24.305], ["M9", 254.26, 26.305], ["M9", 254.26, 28.305], ["M9", 248.86, 12.305], ["M9", 248.86, 14.305], ["M9", 248.86, 16.305], ["M9", 248.86, 18.305], ["M9", 248.86, 20.305], ["M9", 248.86, 22.305], ["M9", 248.86, 24.305], ["M9", 248.86, 26.305], ["M9", 248.86, 28.305], ["M9", 243.46, 12.305], ["M9", 243.46, 14.305], ["M9", 243.46, 16.305], ["M9", 243.46, 18.305], ["M9", 243.46, 20.305], ["M9", 243.46, 22.305], ["M9", 243.46, 24.305], ["M9", 243.46, 26.305], ["M9", 243.46, 28.305], ["M9", 254.26, 92.305], ["M9", 254.26, 94.305], ["M9", 254.26, 96.305], ["M9", 254.26, 98.305], ["M9", 254.26, 100.305], ["M9", 254.26, 102.305], ["M9", 254.26, 104.305], ["M9", 254.26, 106.305], ["M9", 254.26, 108.305], ["M9", 248.86, 92.305], ["M9", 248.86, 94.305], ["M9", 248.86, 96.305], ["M9", 248.86, 98.305], ["M9", 248.86, 100.305], ["M9", 248.86, 102.305], ["M9", 248.86, 104.305], ["M9", 248.86, 106.305], ["M9", 248.86, 108.305], ["M9", 243.46, 92.305], ["M9", 243.46, 94.305], ["M9", 243.46, 96.305], ["M9", 243.46, 98.305], ["M9", 243.46, 100.305], ["M9", 243.46, 102.305], ["M9", 243.46, 104.305], ["M9", 243.46, 106.305], ["M9", 243.46, 108.305], ["M9", 254.26, 172.305], ["M9", 254.26, 174.305], ["M9", 254.26, 176.305], ["M9", 254.26, 178.305], ["M9", 254.26, 180.305], ["M9", 254.26, 182.305], ["M9", 254.26, 184.305], ["M9", 254.26, 186.305], ["M9", 254.26, 188.305], ["M9", 248.86, 172.305], ["M9", 248.86, 174.305], ["M9", 248.86, 176.305], ["M9", 248.86, 178.305], ["M9", 248.86, 180.305], ["M9", 248.86, 182.305], ["M9", 248.86, 184.305], ["M9", 248.86, 186.305], ["M9", 248.86, 188.305], ["M9", 243.46, 172.305], ["M9", 243.46, 174.305], ["M9", 243.46, 176.305], ["M9", 243.46, 178.305], ["M9", 243.46, 180.305], ["M9", 243.46, 182.305], ["M9", 243.46, 184.305], ["M9", 243.46, 186.305], ["M9", 243.46, 188.305]]
sources.VSS = [["M9", 13.96, 52.305], ["M9", 13.96, 54.305], ["M9", 13.96, 56.305], ["M9", 13.96, 58.305], ["M9", 13.96, 60.305], ["M9", 13.96, 62.305], ["M9", 13.96, 64.305], ["M9", 13.96, 66.305], ["M9", 13.96, 68.305], ["M9", 8.56, 52.305], ["M9", 8.56, 54.305], ["M9", 8.56, 56.305], ["M9", 8.56, 58.305], ["M9", 8.56, 60.305], ["M9", 8.56, 62.305], ["M9", 8.56, 64.305], ["M9", 8.56, 66.305], ["M9", 8.56, 68.305], ["M9", 3.16, 52.305], ["M9", 3.16, 54.305], ["M9", 3.16, 56.305], ["M9", 3.16, 58.305], ["M9", 3.16, 60.305], ["M9", 3.16, 62.305], ["M9", 3.16, 64.305], ["M9", 3.16, 66.305], ["M9", 3.16, 68.305], ["M9", 13.96, 132.305], ["M9", 13.96, 134.305], ["M9", 13.96, 136.305], ["M9", 13.96, 138.305], ["M9", 13.96, 140.305], ["M9", 13.96, 142.305], ["M9", 13.96, 144.305], ["M9", 13.96, 146.305], ["M9", 13.96, 148.305], ["M9", 8.56, 132.305], ["M9", 8.56, 134.305], ["M9", 8.56, 136.305], ["M9", 8.56, 138.305], ["M9", 8.56, 140.305], ["M9", 8.56, 142.305], ["M9", 8.56, 144.305], ["M9", 8.56, 146.305], ["M9", 8.56, 148.305], ["M9", 3.16, 132.305], ["M9", 3.16, 134.305], ["M9", 3.16, 136.305], ["M9", 3.16, 138.305], ["M9", 3.16, 140.305], ["M9", 3.16, 142.305], ["M9", 3.16, 144.305], ["M9", 3.16, 146.305], ["M9", 3.16, 148.305], ["M9", 57.16, 12.305], ["M9", 57.16, 14.305], ["M9", 57.16, 16.305], ["M9", 57.16, 18.305], ["M9", 57.16, 20.305], ["M9", 57.16, 22.305], ["M9", 57.16, 24.305], ["M9", 57.16, 26.305], ["M9", 57.16, 28.305], ["M9", 51.76, 12.305], ["M9", 51.76, 14.305], ["M9", 51.76, 16.305], ["M9", 51.76, 18.305], ["M9", 51.76, 20.305], ["M9", 51.76, 22.305], ["M9", 51.76, 24.305], ["M9", 51.76, 26.305], ["M9", 51.76, 28.305], ["M9", 46.36, 12.305], ["M9", 46.36, 14.305], ["M9", 46.36, 16.305], ["M9", 46.36, 18.305], ["M9", 46.36, 20.305], ["M9", 46.36, 22.305], ["M9", 46.36, 24.305], ["M9", 46.36, 26.305], ["M9", 46.36, 28.305], ["M9", 57.16, 92.305], ["M9", 57.16, 94.305], ["M9", 57.16, 96.305], ["M9", 57.16, 98.305], ["M9", 57.16, 100.305], ["M9", 57.16, 102.305], ["M9", 57.16, 104.305], ["M9", 57.16, 106.305], ["M9", 57.16, 108.305], ["M9", 51.76, 92.305], ["M9", 51.76, 94.305], ["M9", 51.76, 96.305], ["M9", 51.76, 98.305], ["M9", 51.76, 100.305], ["M9", 51.76, 102.305], ["M9", 51.76, 104.305], ["M9", 51.76, 106.305], ["M9", 51.76, 108.305], ["M9", 46.36, 92.305], ["M9", 46.36, 94.305], ["M9", 46.36, 96.305], ["M9", 46.36, 98.305], ["M9", 46.36, 100.305], ["M9", 46.36, 102.305], ["M9", 46.36, 104.305], ["M9", 46.36, 106.305], ["M9", 46.36, 108.305], ["M9", 57.16, 172.305], ["M9", 57.16, 174.305], ["M9", 57.16, 176.305], ["M9", 57.16, 178.305], ["M9", 57.16, 180.305], ["M9", 57.16, 182.305], ["M9", 57.16, 184.305], ["M9", 57.16, 186.305], ["M9", 57.16, 188.305], ["M9", 51.76, 172.305], ["M9", 51.76, 174.305], ["M9", 51.76, 176.305], ["M9", 51.76, 178.305], ["M9", 51.76, 180.305], ["M9", 51.76, 182.305], ["M9", 51.76, 184.305], ["M9", 51.76, 186.305], ["M9", 51.76, 188.305], ["M9", 46.36, 172.305], ["M9", 46.36, 174.305], ["M9", 46.36, 176.305], ["M9", 46.36, 178.305], ["M9", 46.36, 180.305], ["M9", 46.36, 182.305], ["M9", 46.36, 184.305], ["M9", 46.36, 186.305], ["M9", 46.36, 188.305], ["M9", 94.96, 52.305], ["M9", 94.96, 54.305], ["M9", 94.96, 56.305], ["M9", 94.96, 58.305], ["M9", 94.96, 60.305], ["M9", 94.96, 62.305], ["M9", 94.96, 64.305], ["M9", 94.96, 66.305], ["M9", 94.96, 68.305], ["M9", 89.56, 52.305], ["M9", 89.56, 54.305], ["M9", 89.56, 56.305], ["M9", 89.56, 58.305], ["M9", 89.56, 60.305], ["M9", 89.56, 62.305], ["M9", 89.56, 64.305], ["M9", 89.56, 66.305], ["M9", 89.56, 68.305], ["M9", 84.16, 52.305], ["M9", 84.16, 54.305], ["M9", 84.16, 56.305], ["M9", 84.16, 58.305], ["M9", 84.16, 60.305], ["M9", 84.16, 62.305], ["M9", 84.16, 64.305], ["M9", 84.16, 66.305], ["M9", 84.16, 68.305], ["M9", 94.96, 132.305], ["M9", 94.96, 134.305], ["M9", 94.96, 136.305], ["M9", 94.96, 138.305], ["M9", 94.96, 140.305], ["M9", 94.96, 142.305], ["M9", 94.96, 144.305], ["M9", 94.96, 146.305], ["M9", 94.96, 148.305], ["M9", 89.56, 132.305], ["M9", 89.56, 134.305], ["M9", 89.56, 136.305], ["M9", 89.56, 138.305], ["M9", 89.56, 140.305], ["M9", 89.56, 142.305], ["M9", 89.56, 144.305], ["M9", 89.56, 146.305], ["M9", 89.56, 148.305], ["M9", 84.16, 132.305], ["M9", 84.16, 134.305], ["M9", 84.16, 136.305], ["M9", 84.16, 138.305], ["M9", 84.16, 140.305], ["M9", 84.16, 142.305], ["M9", 84.16, 144.305], ["M9", 84.16, 146.305], ["M9", 84.16, 148.305], ["M9", 138.16, 12.305], ["M9", 138.16, 14.305], ["M9", 138.16, 16.305], ["M9", 138.16, 18.305], ["M9", 138.16, 20.305], ["M9", 138.16, 22.305], ["M9", 138.16, 24.305], ["M9", 138.16, 26.305], ["M9", 138.16, 28.305], ["M9", 132.76, 12.305], ["M9", 132.76, 14.305], ["M9", 132.76, 16.305], ["M9", 132.76, 18.305], ["M9", 132.76, 20.305], ["M9", 132.76, 22.305], ["M9", 132.76, 24.305], ["M9", 132.76, 26.305], ["M9", 132.76, 28.305], ["M9", 127.36, 12.305], ["M9", 127.36, 14.305], ["M9", 127.36, 16.305], ["M9", 127.36, 18.305], ["M9", 127.36, 20.305], ["M9", 127.36, 22.305], ["M9", 127.36, 24.305], ["M9", 127.36, 26.305], ["M9", 127.36, 28.305], ["M9", 138.16, 92.305], ["M9", 138.16, 94.305], ["M9", 138.16, 96.305], ["M9", 138.16, 98.305], ["M9", 138.16, 100.305], ["M9", 138.16, 102.305], ["M9", 138.16, 104.305], ["M9", 138.16, 106.305], ["M9", 138.16, 108.305], ["M9", 132.76, 92.305], ["M9", 132.76, 94.305], ["M9", 132.76, 96.305], ["M9", 132.76, 98.305], ["M9", 132.76, 100.305], ["M9", 132.76, 102.305], ["M9", 132.76, 104.305], ["M9", 132.76, 106.305], ["M9", 132.76, 108.305], ["M9", 127.36, 92.305], ["M9", 127.36, 94.305], ["M9", 127.36, 96.305], ["M9", 127.36, 98.305], ["M9", 127.36, 100.305], ["M9", 127.36, 102.305], ["M9", 127.36, 104.305], ["M9", 127.36, 106.305], ["M9", 127.36, 108.305], ["M9", 138.16, 172.305], ["M9", 138.16, 174.305], ["M9", 138.16, 176.305], ["M9", 138.16, 178.305], ["M9", 138.16, 180.305], ["M9", 138.16, 182.305], ["M9", 138.16, 184.305], ["M9", 138.16, 186.305], ["M9", 138.16, 188.305], ["M9", 132.76, 172.305], ["M9", 132.76, 174.305], ["M9", 132.76, 176.305], ["M9", 132.76, 178.305], ["M9", 132.76, 180.305], ["M9", 132.76, 182.305], ["M9", 132.76, 184.305], ["M9", 132.76, 186.305], ["M9", 132.76, 188.305], ["M9", 127.36, 172.305], ["M9", 127.36, 174.305], ["M9", 127.36, 176.305], ["M9", 127.36, 178.305], ["M9", 127.36, 180.305], ["M9", 127.36, 182.305], ["M9", 127.36, 184.305], ["M9", 127.36, 186.305], ["M9", 127.36, 188.305], ["M9", 175.96, 52.305], ["M9", 175.96, 54.305], ["M9", 175.96, 56.305], ["M9", 175.96, 58.305], ["M9", 175.96, 60.305], ["M9", 175.96, 62.305], ["M9", 175.96, 64.305], ["M9", 175.96, 66.305], ["M9", 175.96, 68.305], ["M9", 170.56, 52.305], ["M9", 170.56, 54.305], ["M9", 170.56, 56.305], ["M9", 170.56, 58.305], ["M9", 170.56, 60.305], ["M9", 170.56, 62.305], ["M9", 170.56, 64.305], ["M9", 170.56, 66.305], ["M9", 170.56, 68.305], ["M9", 165.16, 52.305], ["M9", 165.16, 54.305], ["M9", 165.16, 56.305], ["M9", 165.16, 58.305], ["M9", 165.16, 60.305], ["M9", 165.16, 62.305], ["M9", 165.16, 64.305], ["M9", 165.16, 66.305], ["M9", 165.16, 68.305], ["M9", 175.96, 132.305], ["M9", 175.96, 134.305], ["M9", 175.96, 136.305], ["M9", 175.96, 138.305], ["M9", 175.96, 140.305], ["M9", 175.96, 142.305], ["M9", 175.96, 144.305], ["M9", 175.96, 146.305], ["M9", 175.96, 148.305], ["M9", 170.56, 132.305], ["M9", 170.56, 134.305], ["M9", 170.56, 136.305], ["M9", 170.56, 138.305], ["M9", 170.56, 140.305], ["M9", 170.56, 142.305], ["M9", 170.56, 144.305], ["M9", 170.56, 146.305], ["M9", 170.56, 148.305], ["M9", 165.16, 132.305], ["M9", 165.16, 134.305], ["M9", 165.16, 136.305], ["M9", 165.16, 138.305], ["M9", 165.16, 140.305], ["M9", 165.16, 142.305], ["M9", 165.16, 144.305], ["M9", 165.16, 146.305], ["M9", 165.16, 148.305], ["M9", 213.76, 12.305], ["M9", 213.76, 14.305], ["M9", 213.76, 16.305], ["M9", 213.76, 18.305], ["M9", 213.76, 20.305], ["M9", 213.76, 22.305], ["M9", 213.76, 24.305], ["M9", 213.76, 26.305], ["M9", 213.76, 28.305], ["M9", 208.36, 12.305], ["M9", 208.36, 14.305], ["M9", 208.36, 16.305], ["M9", 208.36, 18.305], ["M9", 208.36, 20.305], ["M9", 208.36, 22.305], ["M9", 208.36, 24.305], ["M9", 208.36, 26.305], ["M9", 208.36, 28.305], ["M9", 202.96, 12.305], ["M9", 202.96, 14.305], ["M9", 202.96, 16.305], ["M9", 202.96, 18.305], ["M9", 202.96, 20.305], ["M9", 202.96, 22.305], ["M9", 202.96, 24.305], ["M9", 202.96, 26.305], ["M9", 202.96, 28.305], ["M9", 213.76, 92.305], ["M9", 213.76, 94.305], ["M9", 213.76, 96.305], ["M9", 213.76, 98.305], ["M9", 213.76, 100.305], ["M9", 213.76, 102.305], ["M9", 213.76, 104.305], ["M9", 213.76, 106.305], ["M9", 213.76, 108.305], ["M9", 208.36, 92.305], ["M9", 208.36, 94.305], ["M9", 208.36, 96.305], ["M9", 208.36, 98.305], ["M9", 208.36, 100.305], ["M9", 208.36, 102.305], ["M9", 208.36, 104.305], ["M9", 208.36, 106.305], ["M9", 208.36, 108.305], ["M9", 202.96, 92.305], ["M9", 202.96, 94.305], ["M9", 202.96, 96.305], ["M9", 202.96, 98.305], ["M9", 202.96, 100.305], ["M9", 202.96, 102.305], ["M9", 202.96, 104.305], ["M9", 202.96, 106.305], ["M9", 202.96, 108.305], ["M9", 213.76, 172.305], ["M9", 213.76, 174.305], ["M9", 213.76, 176.305], ["M9", 213.76, 178.305], ["M9", 213.76, 180.305], ["M9", 213.76, 182.305], ["M9", 213.76, 184.305], ["M9", 213.76, 186.305], ["M9", 213.76, 188.305], ["M9", 208.36, 172.305], ["M9", 208.36, 174.305], ["M9", 208.36, 176.305], ["M9", 208.36, 178.305], ["M9", 208.36, 180.305], ["M9", 208.36, 182.305], ["M9", 208.36, 184.305], ["M9", 208.36, 186.305], ["M9", 208.36, 188.305], ["M9", 202.96, 172.305], ["M9", 202.96, 174.305], ["M9", 202.96, 176.305], ["M9", 202.96, 178.305], ["M9", 202.96, 180.305], ["M9", 202.96, 182.305], ["M9", 202.96, 184.305], ["M9", 202.96, 186.305], ["M9", 202.96, 188.305], ["M9", 256.96, 52.305], ["M9", 256.96, 54.305], ["M9", 256.96, 56.305], ["M9", 256.96, 58.305], ["M9", 256.96, 60.305], ["M9", 256.96, 62.305], ["M9", 256.96, 64.305], ["M9", 256.96, 66.305], ["M9", 256.96, 68.305], ["M9", 251.56, 52.305], ["M9", 251.56, 54.305], ["M9", 251.56, 56.305], ["M9", 251.56, 58.305], ["M9", 251.56, 60.305], ["M9", 251.56, 62.305], ["M9", 251.56, 64.305], ["M9", 251.56, 66.305], ["M9", 251.56, 68.305], ["M9", 246.16, 52.305], ["M9", 246.16, 54.305], ["M9", 246.16, 56.305], ["M9", 246.16, 58.305], ["M9", 246.16, 60.305], ["M9", 246.16, 62.305], ["M9", 246.16, 64.305], ["M9", 246.16, 66.305], ["M9", 246.16, 68.305], ["M9", 256.96, 132.305], ["M9", 256.96, 134.305], ["M9", 256.96, 136.305], ["M9", 256.96, 138.305], ["M9", 256.96, 140.305], ["M9", 256.96, 142.305], ["M9", 256.96, 144.305], ["M9", 256.96, 146.305], ["M9", 256.96, 148.305], ["M9", 251.56, 132.305], ["M9", 251.56, 134.305], ["M9", 251.56, 136.305], ["M9", 251.56, 138.305], ["M9", 251.56, 140.305], ["M9", 251.56, 142.305], ["M9", 251.56, 144.305], ["M9", 251.56, 146.305], ["M9", 251.56, 148.305], ["M9", 246.16, 132.305], ["M9", 246.16, 134.305], ["M9", 246.16, 136.305], ["M9", 246.16, 138.305], ["M9", 246.16, 140.305], ["M9", 246.16, 142.305], ["M9", 246.16, 144.305], ["M9", 246.16, 146.305], ["M9", 246.16, 148.305]]
