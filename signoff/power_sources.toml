# Power feed points under the copper pillar bumps, written by scripts/bump_sources.py from the routed DEF

[power]
sources.VDD = [["M9", 32.86, 4.455], ["M9", 32.86, 6.455], ["M9", 32.86, 8.455], ["M9", 32.86, 10.455], ["M9", 32.86, 12.455], ["M9", 32.86, 14.455], ["M9", 32.86, 16.455], ["M9", 32.86, 18.455], ["M9", 32.86, 20.455], ["M9", 27.46, 4.455], ["M9", 27.46, 6.455], ["M9", 27.46, 8.455], ["M9", 27.46, 10.455], ["M9", 27.46, 12.455], ["M9", 27.46, 14.455], ["M9", 27.46, 16.455], ["M9", 27.46, 18.455], ["M9", 27.46, 20.455], ["M9", 22.06, 4.455], ["M9", 22.06, 6.455], ["M9", 22.06, 8.455], ["M9", 22.06, 10.455], ["M9", 22.06, 12.455], ["M9", 22.06, 14.455], ["M9", 22.06, 16.455], ["M9", 22.06, 18.455], ["M9", 22.06, 20.455], ["M9", 32.86, 84.455], ["M9", 32.86, 86.455], ["M9", 32.86, 88.455], ["M9", 32.86, 90.455], ["M9", 32.86, 92.455], ["M9", 32.86, 94.455], ["M9", 32.86, 96.455], ["M9", 32.86, 98.455], ["M9", 32.86, 100.455], ["M9", 27.46, 84.455], ["M9", 27.46, 86.455], ["M9", 27.46, 88.455], ["M9", 27.46, 90.455], ["M9", 27.46, 92.455], ["M9", 27.46, 94.455], ["M9", 27.46, 96.455], ["M9", 27.46, 98.455], ["M9", 27.46, 100.455], ["M9", 22.06, 84.455], ["M9", 22.06, 86.455], ["M9", 22.06, 88.455], ["M9", 22.06, 90.455], ["M9", 22.06, 92.455], ["M9", 22.06, 94.455], ["M9", 22.06, 96.455], ["M9", 22.06, 98.455], ["M9", 22.06, 100.455], ["M9", 32.86, 164.455], ["M9", 32.86, 166.455], ["M9", 32.86, 168.455], ["M9", 32.86, 170.455], ["M9", 32.86, 172.455], ["M9", 32.86, 174.455], ["M9", 32.86, 176.455], ["M9", 32.86, 178.455], ["M9", 32.86, 180.455], ["M9", 27.46, 164.455], ["M9", 27.46, 166.455], ["M9", 27.46, 168.455], ["M9", 27.46, 170.455], ["M9", 27.46, 172.455], ["M9", 27.46, 174.455], ["M9", 27.46, 176.455], ["M9", 27.46, 178.455], ["M9", 27.46, 180.455], ["M9", 22.06, 164.455], ["M9", 22.06, 166.455], ["M9", 22.06, 168.455], ["M9", 22.06, 170.455], ["M9", 22.06, 172.455], ["M9", 22.06, 174.455], ["M9", 22.06, 176.455], ["M9", 22.06, 178.455], ["M9", 22.06, 180.455], ["M9", 70.66, 44.455], ["M9", 70.66, 46.455], ["M9", 70.66, 48.455], ["M9", 70.66, 50.455], ["M9", 70.66, 52.455], ["M9", 70.66, 54.455], ["M9", 70.66, 56.455], ["M9", 70.66, 58.455], ["M9", 70.66, 60.455], ["M9", 65.26, 44.455], ["M9", 65.26, 46.455], ["M9", 65.26, 48.455], ["M9", 65.26, 50.455], ["M9", 65.26, 52.455], ["M9", 65.26, 54.455], ["M9", 65.26, 56.455], ["M9", 65.26, 58.455], ["M9", 65.26, 60.455], ["M9", 59.86, 44.455], ["M9", 59.86, 46.455], ["M9", 59.86, 48.455], ["M9", 59.86, 50.455], ["M9", 59.86, 52.455], ["M9", 59.86, 54.455], ["M9", 59.86, 56.455], ["M9", 59.86, 58.455], ["M9", 59.86, 60.455], ["M9", 70.66, 124.455], ["M9", 70.66, 126.455], ["M9", 70.66, 128.455], ["M9", 70.66, 130.455], ["M9", 70.66, 132.455], ["M9", 70.66, 134.455], ["M9", 70.66, 136.455], ["M9", 70.66, 138.455], ["M9", 70.66, 140.455], ["M9", 65.26, 124.455], ["M9", 65.26, 126.455], ["M9", 65.26, 128.455], ["M9", 65.26, 130.455], ["M9", 65.26, 132.455], ["M9", 65.26, 134.455], ["M9", 65.26, 136.455], ["M9", 65.26, 138.455], ["M9", 65.26, 140.455], ["M9", 59.86, 124.455], ["M9", 59.86, 126.455], ["M9", 59.86, 128.455], ["M9", 59.86, 130.455], ["M9", 59.86, 132.455], ["M9", 59.86, 134.455], ["M9", 59.86, 136.455], ["M9", 59.86, 138.455], ["M9", 59.86, 140.455], ["M9", 70.66, 204.455], ["M9", 70.66, 206.455], ["M9", 70.66, 208.455], ["M9", 70.66, 210.455], ["M9", 70.66, 212.455], ["M9", 70.66, 214.455], ["M9", 70.66, 216.455], ["M9", 70.66, 218.455], ["M9", 70.66, 220.455], ["M9", 65.26, 204.455], ["M9", 65.26, 206.455], ["M9", 65.26, 208.455], ["M9", 65.26, 210.455], ["M9", 65.26, 212.455], ["M9", 65.26, 214.455], ["M9", 65.26, 216.455], ["M9", 65.26, 218.455], ["M9", 65.26, 220.455], ["M9", 59.86, 204.455], ["M9", 59.86, 206.455], ["M9", 59.86, 208.455], ["M9", 59.86, 210.455], ["M9", 59.86, 212.455], ["M9", 59.86, 214.455], ["M9", 59.86, 216.455], ["M9", 59.86, 218.455], ["M9", 59.86, 220.455], ["M9", 108.46, 4.455], ["M9", 108.46, 6.455], ["M9", 108.46, 8.455], ["M9", 108.46, 10.455], ["M9", 108.46, 12.455], ["M9", 108.46, 14.455], ["M9", 108.46, 16.455], ["M9", 108.46, 18.455], ["M9", 108.46, 20.455], ["M9", 103.06, 4.455], ["M9", 103.06, 6.455], ["M9", 103.06, 8.455], ["M9", 103.06, 10.455], ["M9", 103.06, 12.455], ["M9", 103.06, 14.455], ["M9", 103.06, 16.455], ["M9", 103.06, 18.455], ["M9", 103.06, 20.455], ["M9", 97.66, 4.455], ["M9", 97.66, 6.455], ["M9", 97.66, 8.455], ["M9", 97.66, 10.455], ["M9", 97.66, 12.455], ["M9", 97.66, 14.455], ["M9", 97.66, 16.455], ["M9", 97.66, 18.455], ["M9", 97.66, 20.455], ["M9", 108.46, 84.455], ["M9", 108.46, 86.455], ["M9", 108.46, 88.455], ["M9", 108.46, 90.455], ["M9", 108.46, 92.455], ["M9", 108.46, 94.455], ["M9", 108.46, 96.455], ["M9", 108.46, 98.455], ["M9", 108.46, 100.455], ["M9", 103.06, 84.455], ["M9", 103.06, 86.455], ["M9", 103.06, 88.455], ["M9", 103.06, 90.455], ["M9", 103.06, 92.455], ["M9", 103.06, 94.455], ["M9", 103.06, 96.455], ["M9", 103.06, 98.455], ["M9", 103.06, 100.455], ["M9", 97.66, 84.455], ["M9", 97.66, 86.455], ["M9", 97.66, 88.455], ["M9", 97.66, 90.455], ["M9", 97.66, 92.455], ["M9", 97.66, 94.455], ["M9", 97.66, 96.455], ["M9", 97.66, 98.455], ["M9", 97.66, 100.455], ["M9", 108.46, 164.455], ["M9", 108.46, 166.455], ["M9", 108.46, 168.455], ["M9", 108.46, 170.455], ["M9", 108.46, 172.455], ["M9", 108.46, 174.455], ["M9", 108.46, 176.455], ["M9", 108.46, 178.455], ["M9", 108.46, 180.455], ["M9", 103.06, 164.455], ["M9", 103.06, 166.455], ["M9", 103.06, 168.455], ["M9", 103.06, 170.455], ["M9", 103.06, 172.455], ["M9", 103.06, 174.455], ["M9", 103.06, 176.455], ["M9", 103.06, 178.455], ["M9", 103.06, 180.455], ["M9", 97.66, 164.455], ["M9", 97.66, 166.455], ["M9", 97.66, 168.455], ["M9", 97.66, 170.455], ["M9", 97.66, 172.455], ["M9", 97.66, 174.455], ["M9", 97.66, 176.455], ["M9", 97.66, 178.455], ["M9", 97.66, 180.455], ["M9", 151.66, 44.455], ["M9", 151.66, 46.455], ["M9", 151.66, 48.455], ["M9", 151.66, 50.455], ["M9", 151.66, 52.455], ["M9", 151.66, 54.455], ["M9", 151.66, 56.455], ["M9", 151.66, 58.455], ["M9", 151.66, 60.455], ["M9", 146.26, 44.455], ["M9", 146.26, 46.455], ["M9", 146.26, 48.455], ["M9", 146.26, 50.455], ["M9", 146.26, 52.455], ["M9", 146.26, 54.455], ["M9", 146.26, 56.455], ["M9", 146.26, 58.455], ["M9", 146.26, 60.455], ["M9", 140.86, 44.455], ["M9", 140.86, 46.455], ["M9", 140.86, 48.455], ["M9", 140.86, 50.455], ["M9", 140.86, 52.455], ["M9", 140.86, 54.455], ["M9", 140.86, 56.455], ["M9", 140.86, 58.455], ["M9", 140.86, 60.455], ["M9", 151.66, 124.455], ["M9", 151.66, 126.455], ["M9", 151.66, 128.455], ["M9", 151.66, 130.455], ["M9", 151.66, 132.455], ["M9", 151.66, 134.455], ["M9", 151.66, 136.455], ["M9", 151.66, 138.455], ["M9", 151.66, 140.455], ["M9", 146.26, 124.455], ["M9", 146.26, 126.455], ["M9", 146.26, 128.455], ["M9", 146.26, 130.455], ["M9", 146.26, 132.455], ["M9", 146.26, 134.455], ["M9", 146.26, 136.455], ["M9", 146.26, 138.455], ["M9", 146.26, 140.455], ["M9", 140.86, 124.455], ["M9", 140.86, 126.455], ["M9", 140.86, 128.455], ["M9", 140.86, 130.455], ["M9", 140.86, 132.455], ["M9", 140.86, 134.455], ["M9", 140.86, 136.455], ["M9", 140.86, 138.455], ["M9", 140.86, 140.455], ["M9", 151.66, 204.455], ["M9", 151.66, 206.455], ["M9", 151.66, 208.455], ["M9", 151.66, 210.455], ["M9", 151.66, 212.455], ["M9", 151.66, 214.455], ["M9", 151.66, 216.455], ["M9", 151.66, 218.455], ["M9", 151.66, 220.455], ["M9", 146.26, 204.455], ["M9", 146.26, 206.455], ["M9", 146.26, 208.455], ["M9", 146.26, 210.455], ["M9", 146.26, 212.455], ["M9", 146.26, 214.455], ["M9", 146.26, 216.455], ["M9", 146.26, 218.455], ["M9", 146.26, 220.455], ["M9", 140.86, 204.455], ["M9", 140.86, 206.455], ["M9", 140.86, 208.455], ["M9", 140.86, 210.455], ["M9", 140.86, 212.455], ["M9", 140.86, 214.455], ["M9", 140.86, 216.455], ["M9", 140.86, 218.455], ["M9", 140.86, 220.455], ["M9", 189.46, 4.455], ["M9", 189.46, 6.455], ["M9", 189.46, 8.455], ["M9", 189.46, 10.455], ["M9", 189.46, 12.455], ["M9", 189.46, 14.455], ["M9", 189.46, 16.455], ["M9", 189.46, 18.455], ["M9", 189.46, 20.455], ["M9", 184.06, 4.455], ["M9", 184.06, 6.455], ["M9", 184.06, 8.455], ["M9", 184.06, 10.455], ["M9", 184.06, 12.455], ["M9", 184.06, 14.455], ["M9", 184.06, 16.455], ["M9", 184.06, 18.455], ["M9", 184.06, 20.455], ["M9", 178.66, 4.455], ["M9", 178.66, 6.455], ["M9", 178.66, 8.455], ["M9", 178.66, 10.455], ["M9", 178.66, 12.455], ["M9", 178.66, 14.455], ["M9", 178.66, 16.455], ["M9", 178.66, 18.455], ["M9", 178.66, 20.455], ["M9", 189.46, 84.455], ["M9", 189.46, 86.455], ["M9", 189.46, 88.455], ["M9", 189.46, 90.455], ["M9", 189.46, 92.455], ["M9", 189.46, 94.455], ["M9", 189.46, 96.455], ["M9", 189.46, 98.455], ["M9", 189.46, 100.455], ["M9", 184.06, 84.455], ["M9", 184.06, 86.455], ["M9", 184.06, 88.455], ["M9", 184.06, 90.455], ["M9", 184.06, 92.455], ["M9", 184.06, 94.455], ["M9", 184.06, 96.455], ["M9", 184.06, 98.455], ["M9", 184.06, 100.455], ["M9", 178.66, 84.455], ["M9", 178.66, 86.455], ["M9", 178.66, 88.455], ["M9", 178.66, 90.455], ["M9", 178.66, 92.455], ["M9", 178.66, 94.455], ["M9", 178.66, 96.455], ["M9", 178.66, 98.455], ["M9", 178.66, 100.455], ["M9", 189.46, 164.455], ["M9", 189.46, 166.455], ["M9", 189.46, 168.455], ["M9", 189.46, 170.455], ["M9", 189.46, 172.455], ["M9", 189.46, 174.455], ["M9", 189.46, 176.455], ["M9", 189.46, 178.455], ["M9", 189.46, 180.455], ["M9", 184.06, 164.455], ["M9", 184.06, 166.455], ["M9", 184.06, 168.455], ["M9", 184.06, 170.455], ["M9", 184.06, 172.455], ["M9", 184.06, 174.455], ["M9", 184.06, 176.455], ["M9", 184.06, 178.455], ["M9", 184.06, 180.455], ["M9", 178.66, 164.455], ["M9", 178.66, 166.455], ["M9", 178.66, 168.455], ["M9", 178.66, 170.455], ["M9", 178.66, 172.455], ["M9", 178.66, 174.455], ["M9", 178.66, 176.455], ["M9", 178.66, 178.455], ["M9", 178.66, 180.455], ["M9", 232.66, 44.455], ["M9", 232.66, 46.455], ["M9", 232.66, 48.455], ["M9", 232.66, 50.455], ["M9", 232.66, 52.455], ["M9", 232.66, 54.455], ["M9", 232.66, 56.455], ["M9", 232.66, 58.455], ["M9", 232.66, 60.455], ["M9", 227.26, 44.455], ["M9", 227.26, 46.455], ["M9", 227.26, 48.455], ["M9", 227.26, 50.455], ["M9", 227.26, 52.455], ["M9", 227.26, 54.455], ["M9", 227.26, 56.455], ["M9", 227.26, 58.455], ["M9", 227.26, 60.455], ["M9", 221.86, 44.455], ["M9", 221.86, 46.455], ["M9", 221.86, 48.455], ["M9", 221.86, 50.455], ["M9", 221.86, 52.455], ["M9", 221.86, 54.455], ["M9", 221.86, 56.455], ["M9", 221.86, 58.455], ["M9", 221.86, 60.455], ["M9", 232.66, 124.455], ["M9", 232.66, 126.455], ["M9", 232.66, 128.455], ["M9", 232.66, 130.455], ["M9", 232.66, 132.455], ["M9", 232.66, 134.455], ["M9", 232.66, 136.455], ["M9", 232.66, 138.455], ["M9", 232.66, 140.455], ["M9", 227.26, 124.455], ["M9", 227.26, 126.455], ["M9", 227.26, 128.455], ["M9", 227.26, 130.455], ["M9", 227.26, 132.455], ["M9", 227.26, 134.455], ["M9", 227.26, 136.455], ["M9", 227.26, 138.455], ["M9", 227.26, 140.455], ["M9", 221.86, 124.455], ["M9", 221.86, 126.455], ["M9", 221.86, 128.455], ["M9", 221.86, 130.455], ["M9", 221.86, 132.455], ["M9", 221.86, 134.455], ["M9", 221.86, 136.455], ["M9", 221.86, 138.455], ["M9", 221.86, 140.455], ["M9", 232.66, 204.455], ["M9", 232.66, 206.455], ["M9", 232.66, 208.455], ["M9", 232.66, 210.455], ["M9", 232.66, 212.455], ["M9", 232.66, 214.455], ["M9", 232.66, 216.455], ["M9", 232.66, 218.455], ["M9", 232.66, 220.455], ["M9", 227.26, 204.455], ["M9", 227.26, 206.455], ["M9", 227.26, 208.455], ["M9", 227.26, 210.455], ["M9", 227.26, 212.455], ["M9", 227.26, 214.455], ["M9", 227.26, 216.455], ["M9", 227.26, 218.455], ["M9", 227.26, 220.455], ["M9", 221.86, 204.455], ["M9", 221.86, 206.455], ["M9", 221.86, 208.455], ["M9", 221.86, 210.455], ["M9", 221.86, 212.455], ["M9", 221.86, 214.455], ["M9", 221.86, 216.455], ["M9", 221.86, 218.455], ["M9", 221.86, 220.455], ["M9", 270.46, 4.455], ["M9", 270.46, 6.455], ["M9", 270.46, 8.455], ["M9", 270.46, 10.455], ["M9", 270.46, 12.455], ["M9", 270.46, 14.455], ["M9", 270.46, 16.455], ["M9", 270.46, 18.455], ["M9", 270.46, 20.455], ["M9", 265.06, 4.455], ["M9", 265.06, 6.455], ["M9", 265.06, 8.455], ["M9", 265.06, 10.455], ["M9", 265.06, 12.455], ["M9", 265.06, 14.455], ["M9", 265.06, 16.455], ["M9", 265.06, 18.455], ["M9", 265.06, 20.455], ["M9", 259.66, 4.455], ["M9", 259.66, 6.455], ["M9", 259.66, 8.455], ["M9", 259.66, 10.455], ["M9", 259.66, 12.455], ["M9", 259.66, 14.455], ["M9", 259.66, 16.455], ["M9", 259.66, 18.455], ["M9", 259.66, 20.455], ["M9", 270.46, 84.455], ["M9", 270.46, 86.455], ["M9", 270.46, 88.455], ["M9", 270.46, 90.455], ["M9", 270.46, 92.455], ["M9", 270.46, 94.455], ["M9", 270.46, 96.455], ["M9", 270.46, 98.455], ["M9", 270.46, 100.455], ["M9", 265.06, 84.455], ["M9", 265.06, 86.455], ["M9", 265.06, 88.455], ["M9", 265.06, 90.455], ["M9", 265.06, 92.455], ["M9", 265.06, 94.455], ["M9", 265.06, 96.455], ["M9", 265.06, 98.455], ["M9", 265.06, 100.455], ["M9", 259.66, 84.455], ["M9", 259.66, 86.455], ["M9", 259.66, 88.455], ["M9", 259.66, 90.455], ["M9", 259.66, 92.455], ["M9", 259.66, 94.455], ["M9", 259.66, 96.455], ["M9", 259.66, 98.455], ["M9", 259.66, 100.455], ["M9", 270.46, 164.455], ["M9", 270.46, 166.455], ["M9", 270.46, 168.455], ["M9", 270.46, 170.455], ["M9", 270.46, 172.455], ["M9", 270.46, 174.455], ["M9", 270.46, 176.455], ["M9", 270.46, 178.455], ["M9", 270.46, 180.455], ["M9", 265.06, 164.455], ["M9", 265.06, 166.455], ["M9", 265.06, 168.455], ["M9", 265.06, 170.455], ["M9", 265.06, 172.455], ["M9", 265.06, 174.455], ["M9", 265.06, 176.455], ["M9", 265.06, 178.455], ["M9", 265.06, 180.455], ["M9", 259.66, 164.455], ["M9", 259.66, 166.455], ["M9", 259.66, 168.455], ["M9", 259.66, 170.455], ["M9", 259.66, 172.455], ["M9", 259.66, 174.455], ["M9", 259.66, 176.455], ["M9", 259.66, 178.455], ["M9", 259.66, 180.455]]
sources.VSS = [["M9", 30.16, 44.455], ["M9", 30.16, 46.455], ["M9", 30.16, 48.455], ["M9", 30.16, 50.455], ["M9", 30.16, 52.455], ["M9", 30.16, 54.455], ["M9", 30.16, 56.455], ["M9", 30.16, 58.455], ["M9", 30.16, 60.455], ["M9", 24.76, 44.455], ["M9", 24.76, 46.455], ["M9", 24.76, 48.455], ["M9", 24.76, 50.455], ["M9", 24.76, 52.455], ["M9", 24.76, 54.455], ["M9", 24.76, 56.455], ["M9", 24.76, 58.455], ["M9", 24.76, 60.455], ["M9", 19.36, 44.455], ["M9", 19.36, 46.455], ["M9", 19.36, 48.455], ["M9", 19.36, 50.455], ["M9", 19.36, 52.455], ["M9", 19.36, 54.455], ["M9", 19.36, 56.455], ["M9", 19.36, 58.455], ["M9", 19.36, 60.455], ["M9", 30.16, 124.455], ["M9", 30.16, 126.455], ["M9", 30.16, 128.455], ["M9", 30.16, 130.455], ["M9", 30.16, 132.455], ["M9", 30.16, 134.455], ["M9", 30.16, 136.455], ["M9", 30.16, 138.455], ["M9", 30.16, 140.455], ["M9", 24.76, 124.455], ["M9", 24.76, 126.455], ["M9", 24.76, 128.455], ["M9", 24.76, 130.455], ["M9", 24.76, 132.455], ["M9", 24.76, 134.455], ["M9", 24.76, 136.455], ["M9", 24.76, 138.455], ["M9", 24.76, 140.455], ["M9", 19.36, 124.455], ["M9", 19.36, 126.455], ["M9", 19.36, 128.455], ["M9", 19.36, 130.455], ["M9", 19.36, 132.455], ["M9", 19.36, 134.455], ["M9", 19.36, 136.455], ["M9", 19.36, 138.455], ["M9", 19.36, 140.455], ["M9", 30.16, 204.455], ["M9", 30.16, 206.455], ["M9", 30.16, 208.455], ["M9", 30.16, 210.455], ["M9", 30.16, 212.455], ["M9", 30.16, 214.455], ["M9", 30.16, 216.455], ["M9", 30.16, 218.455], ["M9", 30.16, 220.455], ["M9", 24.76, 204.455], ["M9", 24.76, 206.455], ["M9", 24.76, 208.455], ["M9", 24.76, 210.455], ["M9", 24.76, 212.455], ["M9", 24.76, 214.455], ["M9", 24.76, 216.455], ["M9", 24.76, 218.455], ["M9", 24.76, 220.455], ["M9", 19.36, 204.455], ["M9", 19.36, 206.455], ["M9", 19.36, 208.455], ["M9", 19.36, 210.455], ["M9", 19.36, 212.455], ["M9", 19.36, 214.455], ["M9", 19.36, 216.455], ["M9", 19.36, 218.455], ["M9", 19.36, 220.455], ["M9", 73.36, 4.455], ["M9", 73.36, 6.455], ["M9", 73.36, 8.455], ["M9", 73.36, 10.455], ["M9", 73.36, 12.455], ["M9", 73.36, 14.455], ["M9", 73.36, 16.455], ["M9", 73.36, 18.455], ["M9", 73.36, 20.455], ["M9", 67.96, 4.455], ["M9", 67.96, 6.455], ["M9", 67.96, 8.455], ["M9", 67.96, 10.455], ["M9", 67.96, 12.455], ["M9", 67.96, 14.455], ["M9", 67.96, 16.455], ["M9", 67.96, 18.455], ["M9", 67.96, 20.455], ["M9", 62.56, 4.455], ["M9", 62.56, 6.455], ["M9", 62.56, 8.455], ["M9", 62.56, 10.455], ["M9", 62.56, 12.455], ["M9", 62.56, 14.455], ["M9", 62.56, 16.455], ["M9", 62.56, 18.455], ["M9", 62.56, 20.455], ["M9", 73.36, 84.455], ["M9", 73.36, 86.455], ["M9", 73.36, 88.455], ["M9", 73.36, 90.455], ["M9", 73.36, 92.455], ["M9", 73.36, 94.455], ["M9", 73.36, 96.455], ["M9", 73.36, 98.455], ["M9", 73.36, 100.455], ["M9", 67.96, 84.455], ["M9", 67.96, 86.455], ["M9", 67.96, 88.455], ["M9", 67.96, 90.455], ["M9", 67.96, 92.455], ["M9", 67.96, 94.455], ["M9", 67.96, 96.455], ["M9", 67.96, 98.455], ["M9", 67.96, 100.455], ["M9", 62.56, 84.455], ["M9", 62.56, 86.455], ["M9", 62.56, 88.455], ["M9", 62.56, 90.455], ["M9", 62.56, 92.455], ["M9", 62.56, 94.455], ["M9", 62.56, 96.455], ["M9", 62.56, 98.455], ["M9", 62.56, 100.455], ["M9", 73.36, 164.455], ["M9", 73.36, 166.455], ["M9", 73.36, 168.455], ["M9", 73.36, 170.455], ["M9", 73.36, 172.455], ["M9", 73.36, 174.455], ["M9", 73.36, 176.455], ["M9", 73.36, 178.455], ["M9", 73.36, 180.455], ["M9", 67.96, 164.455], ["M9", 67.96, 166.455], ["M9", 67.96, 168.455], ["M9", 67.96, 170.455], ["M9", 67.96, 172.455], ["M9", 67.96, 174.455], ["M9", 67.96, 176.455], ["M9", 67.96, 178.455], ["M9", 67.96, 180.455], ["M9", 62.56, 164.455], ["M9", 62.56, 166.455], ["M9", 62.56, 168.455], ["M9", 62.56, 170.455], ["M9", 62.56, 172.455], ["M9", 62.56, 174.455], ["M9", 62.56, 176.455], ["M9", 62.56, 178.455], ["M9", 62.56, 180.455], ["M9", 111.16, 44.455], ["M9", 111.16, 46.455], ["M9", 111.16, 48.455], ["M9", 111.16, 50.455], ["M9", 111.16, 52.455], ["M9", 111.16, 54.455], ["M9", 111.16, 56.455], ["M9", 111.16, 58.455], ["M9", 111.16, 60.455], ["M9", 105.76, 44.455], ["M9", 105.76, 46.455], ["M9", 105.76, 48.455], ["M9", 105.76, 50.455], ["M9", 105.76, 52.455], ["M9", 105.76, 54.455], ["M9", 105.76, 56.455], ["M9", 105.76, 58.455], ["M9", 105.76, 60.455], ["M9", 100.36, 44.455], ["M9", 100.36, 46.455], ["M9", 100.36, 48.455], ["M9", 100.36, 50.455], ["M9", 100.36, 52.455], ["M9", 100.36, 54.455], ["M9", 100.36, 56.455], ["M9", 100.36, 58.455], ["M9", 100.36, 60.455], ["M9", 111.16, 124.455], ["M9", 111.16, 126.455], ["M9", 111.16, 128.455], ["M9", 111.16, 130.455], ["M9", 111.16, 132.455], ["M9", 111.16, 134.455], ["M9", 111.16, 136.455], ["M9", 111.16, 138.455], ["M9", 111.16, 140.455], ["M9", 105.76, 124.455], ["M9", 105.76, 126.455], ["M9", 105.76, 128.455], ["M9", 105.76, 130.455], ["M9", 105.76, 132.455], ["M9", 105.76, 134.455], ["M9", 105.76, 136.455], ["M9", 105.76, 138.455], ["M9", 105.76, 140.455], ["M9", 100.36, 124.455], ["M9", 100.36, 126.455], ["M9", 100.36, 128.455], ["M9", 100.36, 130.455], ["M9", 100.36, 132.455], ["M9", 100.36, 134.455], ["M9", 100.36, 136.455], ["M9", 100.36, 138.455], ["M9", 100.36, 140.455], ["M9", 111.16, 204.455], ["M9", 111.16, 206.455], ["M9", 111.16, 208.455], ["M9", 111.16, 210.455], ["M9", 111.16, 212.455], ["M9", 111.16, 214.455], ["M9", 111.16, 216.455], ["M9", 111.16, 218.455], ["M9", 111.16, 220.455], ["M9", 105.76, 204.455], ["M9", 105.76, 206.455], ["M9", 105.76, 208.455], ["M9", 105.76, 210.455], ["M9", 105.76, 212.455], ["M9", 105.76, 214.455], ["M9", 105.76, 216.455], ["M9", 105.76, 218.455], ["M9", 105.76, 220.455], ["M9", 100.36, 204.455], ["M9", 100.36, 206.455], ["M9", 100.36, 208.455], ["M9", 100.36, 210.455], ["M9", 100.36, 212.455], ["M9", 100.36, 214.455], ["M9", 100.36, 216.455], ["M9", 100.36, 218.455], ["M9", 100.36, 220.455], ["M9", 148.96, 4.455], ["M9", 148.96, 6.455], ["M9", 148.96, 8.455], ["M9", 148.96, 10.455], ["M9", 148.96, 12.455], ["M9", 148.96, 14.455], ["M9", 148.96, 16.455], ["M9", 148.96, 18.455], ["M9", 148.96, 20.455], ["M9", 143.56, 4.455], ["M9", 143.56, 6.455], ["M9", 143.56, 8.455], ["M9", 143.56, 10.455], ["M9", 143.56, 12.455], ["M9", 143.56, 14.455], ["M9", 143.56, 16.455], ["M9", 143.56, 18.455], ["M9", 143.56, 20.455], ["M9", 138.16, 4.455], ["M9", 138.16, 6.455], ["M9", 138.16, 8.455], ["M9", 138.16, 10.455], ["M9", 138.16, 12.455], ["M9", 138.16, 14.455], ["M9", 138.16, 16.455], ["M9", 138.16, 18.455], ["M9", 138.16, 20.455], ["M9", 148.96, 84.455], ["M9", 148.96, 86.455], ["M9", 148.96, 88.455], ["M9", 148.96, 90.455], ["M9", 148.96, 92.455], ["M9", 148.96, 94.455], ["M9", 148.96, 96.455], ["M9", 148.96, 98.455], ["M9", 148.96, 100.455], ["M9", 143.56, 84.455], ["M9", 143.56, 86.455], ["M9", 143.56, 88.455], ["M9", 143.56, 90.455], ["M9", 143.56, 92.455], ["M9", 143.56, 94.455], ["M9", 143.56, 96.455], ["M9", 143.56, 98.455], ["M9", 143.56, 100.455], ["M9", 138.16, 84.455], ["M9", 138.16, 86.455], ["M9", 138.16, 88.455], ["M9", 138.16, 90.455], ["M9", 138.16, 92.455], ["M9", 138.16, 94.455], ["M9", 138.16, 96.455], ["M9", 138.16, 98.455], ["M9", 138.16, 100.455], ["M9", 148.96, 164.455], ["M9", 148.96, 166.455], ["M9", 148.96, 168.455], ["M9", 148.96, 170.455], ["M9", 148.96, 172.455], ["M9", 148.96, 174.455], ["M9", 148.96, 176.455], ["M9", 148.96, 178.455], ["M9", 148.96, 180.455], ["M9", 143.56, 164.455], ["M9", 143.56, 166.455], ["M9", 143.56, 168.455], ["M9", 143.56, 170.455], ["M9", 143.56, 172.455], ["M9", 143.56, 174.455], ["M9", 143.56, 176.455], ["M9", 143.56, 178.455], ["M9", 143.56, 180.455], ["M9", 138.16, 164.455], ["M9", 138.16, 166.455], ["M9", 138.16, 168.455], ["M9", 138.16, 170.455], ["M9", 138.16, 172.455], ["M9", 138.16, 174.455], ["M9", 138.16, 176.455], ["M9", 138.16, 178.455], ["M9", 138.16, 180.455], ["M9", 192.16, 44.455], ["M9", 192.16, 46.455], ["M9", 192.16, 48.455], ["M9", 192.16, 50.455], ["M9", 192.16, 52.455], ["M9", 192.16, 54.455], ["M9", 192.16, 56.455], ["M9", 192.16, 58.455], ["M9", 192.16, 60.455], ["M9", 186.76, 44.455], ["M9", 186.76, 46.455], ["M9", 186.76, 48.455], ["M9", 186.76, 50.455], ["M9", 186.76, 52.455], ["M9", 186.76, 54.455], ["M9", 186.76, 56.455], ["M9", 186.76, 58.455], ["M9", 186.76, 60.455], ["M9", 181.36, 44.455], ["M9", 181.36, 46.455], ["M9", 181.36, 48.455], ["M9", 181.36, 50.455], ["M9", 181.36, 52.455], ["M9", 181.36, 54.455], ["M9", 181.36, 56.455], ["M9", 181.36, 58.455], ["M9", 181.36, 60.455], ["M9", 192.16, 124.455], ["M9", 192.16, 126.455], ["M9", 192.16, 128.455], ["M9", 192.16, 130.455], ["M9", 192.16, 132.455], ["M9", 192.16, 134.455], ["M9", 192.16, 136.455], ["M9", 192.16, 138.455], ["M9", 192.16, 140.455], ["M9", 186.76, 124.455], ["M9", 186.76, 126.455], ["M9", 186.76, 128.455], ["M9", 186.76, 130.455], ["M9", 186.76, 132.455], ["M9", 186.76, 134.455], ["M9", 186.76, 136.455], ["M9", 186.76, 138.455], ["M9", 186.76, 140.455], ["M9", 181.36, 124.455], ["M9", 181.36, 126.455], ["M9", 181.36, 128.455], ["M9", 181.36, 130.455], ["M9", 181.36, 132.455], ["M9", 181.36, 134.455], ["M9", 181.36, 136.455], ["M9", 181.36, 138.455], ["M9", 181.36, 140.455], ["M9", 192.16, 204.455], ["M9", 192.16, 206.455], ["M9", 192.16, 208.455], ["M9", 192.16, 210.455], ["M9", 192.16, 212.455], ["M9", 192.16, 214.455], ["M9", 192.16, 216.455], ["M9", 192.16, 218.455], ["M9", 192.16, 220.455], ["M9", 186.76, 204.455], ["M9", 186.76, 206.455], ["M9", 186.76, 208.455], ["M9", 186.76, 210.455], ["M9", 186.76, 212.455], ["M9", 186.76, 214.455], ["M9", 186.76, 216.455], ["M9", 186.76, 218.455], ["M9", 186.76, 220.455], ["M9", 181.36, 204.455], ["M9", 181.36, 206.455], ["M9", 181.36, 208.455], ["M9", 181.36, 210.455], ["M9", 181.36, 212.455], ["M9", 181.36, 214.455], ["M9", 181.36, 216.455], ["M9", 181.36, 218.455], ["M9", 181.36, 220.455], ["M9", 229.96, 4.455], ["M9", 229.96, 6.455], ["M9", 229.96, 8.455], ["M9", 229.96, 10.455], ["M9", 229.96, 12.455], ["M9", 229.96, 14.455], ["M9", 229.96, 16.455], ["M9", 229.96, 18.455], ["M9", 229.96, 20.455], ["M9", 224.56, 4.455], ["M9", 224.56, 6.455], ["M9", 224.56, 8.455], ["M9", 224.56, 10.455], ["M9", 224.56, 12.455], ["M9", 224.56, 14.455], ["M9", 224.56, 16.455], ["M9", 224.56, 18.455], ["M9", 224.56, 20.455], ["M9", 219.16, 4.455], ["M9", 219.16, 6.455], ["M9", 219.16, 8.455], ["M9", 219.16, 10.455], ["M9", 219.16, 12.455], ["M9", 219.16, 14.455], ["M9", 219.16, 16.455], ["M9", 219.16, 18.455], ["M9", 219.16, 20.455], ["M9", 229.96, 84.455], ["M9", 229.96, 86.455], ["M9", 229.96, 88.455], ["M9", 229.96, 90.455], ["M9", 229.96, 92.455], ["M9", 229.96, 94.455], ["M9", 229.96, 96.455], ["M9", 229.96, 98.455], ["M9", 229.96, 100.455], ["M9", 224.56, 84.455], ["M9", 224.56, 86.455], ["M9", 224.56, 88.455], ["M9", 224.56, 90.455], ["M9", 224.56, 92.455], ["M9", 224.56, 94.455], ["M9", 224.56, 96.455], ["M9", 224.56, 98.455], ["M9", 224.56, 100.455], ["M9", 219.16, 84.455], ["M9", 219.16, 86.455], ["M9", 219.16, 88.455], ["M9", 219.16, 90.455], ["M9", 219.16, 92.455], ["M9", 219.16, 94.455], ["M9", 219.16, 96.455], ["M9", 219.16, 98.455], ["M9", 219.16, 100.455], ["M9", 229.96, 164.455], ["M9", 229.96, 166.455], ["M9", 229.96, 168.455], ["M9", 229.96, 170.455], ["M9", 229.96, 172.455], ["M9", 229.96, 174.455], ["M9", 229.96, 176.455], ["M9", 229.96, 178.455], ["M9", 229.96, 180.455], ["M9", 224.56, 164.455], ["M9", 224.56, 166.455], ["M9", 224.56, 168.455], ["M9", 224.56, 170.455], ["M9", 224.56, 172.455], ["M9", 224.56, 174.455], ["M9", 224.56, 176.455], ["M9", 224.56, 178.455], ["M9", 224.56, 180.455], ["M9", 219.16, 164.455], ["M9", 219.16, 166.455], ["M9", 219.16, 168.455], ["M9", 219.16, 170.455], ["M9", 219.16, 172.455], ["M9", 219.16, 174.455], ["M9", 219.16, 176.455], ["M9", 219.16, 178.455], ["M9", 219.16, 180.455], ["M9", 273.16, 44.455], ["M9", 273.16, 46.455], ["M9", 273.16, 48.455], ["M9", 273.16, 50.455], ["M9", 273.16, 52.455], ["M9", 273.16, 54.455], ["M9", 273.16, 56.455], ["M9", 273.16, 58.455], ["M9", 273.16, 60.455], ["M9", 267.76, 44.455], ["M9", 267.76, 46.455], ["M9", 267.76, 48.455], ["M9", 267.76, 50.455], ["M9", 267.76, 52.455], ["M9", 267.76, 54.455], ["M9", 267.76, 56.455], ["M9", 267.76, 58.455], ["M9", 267.76, 60.455], ["M9", 262.36, 44.455], ["M9", 262.36, 46.455], ["M9", 262.36, 48.455], ["M9", 262.36, 50.455], ["M9", 262.36, 52.455], ["M9", 262.36, 54.455], ["M9", 262.36, 56.455], ["M9", 262.36, 58.455], ["M9", 262.36, 60.455], ["M9", 273.16, 124.455], ["M9", 273.16, 126.455], ["M9", 273.16, 128.455], ["M9", 273.16, 130.455], ["M9", 273.16, 132.455], ["M9", 273.16, 134.455], ["M9", 273.16, 136.455], ["M9", 273.16, 138.455], ["M9", 273.16, 140.455], ["M9", 267.76, 124.455], ["M9", 267.76, 126.455], ["M9", 267.76, 128.455], ["M9", 267.76, 130.455], ["M9", 267.76, 132.455], ["M9", 267.76, 134.455], ["M9", 267.76, 136.455], ["M9", 267.76, 138.455], ["M9", 267.76, 140.455], ["M9", 262.36, 124.455], ["M9", 262.36, 126.455], ["M9", 262.36, 128.455], ["M9", 262.36, 130.455], ["M9", 262.36, 132.455], ["M9", 262.36, 134.455], ["M9", 262.36, 136.455], ["M9", 262.36, 138.455], ["M9", 262.36, 140.455], ["M9", 273.16, 204.455], ["M9", 273.16, 206.455], ["M9", 273.16, 208.455], ["M9", 273.16, 210.455], ["M9", 273.16, 212.455], ["M9", 273.16, 214.455], ["M9", 273.16, 216.455], ["M9", 273.16, 218.455], ["M9", 273.16, 220.455], ["M9", 267.76, 204.455], ["M9", 267.76, 206.455], ["M9", 267.76, 208.455], ["M9", 267.76, 210.455], ["M9", 267.76, 212.455], ["M9", 267.76, 214.455], ["M9", 267.76, 216.455], ["M9", 267.76, 218.455], ["M9", 267.76, 220.455], ["M9", 262.36, 204.455], ["M9", 262.36, 206.455], ["M9", 262.36, 208.455], ["M9", 262.36, 210.455], ["M9", 262.36, 212.455], ["M9", 262.36, 214.455], ["M9", 262.36, 216.455], ["M9", 262.36, 218.455], ["M9", 262.36, 220.455]]
