# written by scripts/power_sources.tcl: the M6 to M7 vias over u_slice0
[power.sources]
VDD = [
  ["M6", 5.303, 1.437],
  ["M6", 10.703, 1.437],
  ["M6", 16.103, 1.437],
  ["M6", 21.503, 1.437],
  ["M6", 26.903, 1.437],
  ["M6", 32.303, 1.437],
  ["M6", 37.703, 1.437],
  ["M6", 43.103, 1.437],
  ["M6", 48.503, 1.437],
  ["M6", 53.903, 1.437],
  ["M6", 59.303, 1.437],
  ["M6", 64.703, 1.437],
  ["M6", 70.103, 1.437],
  ["M6", 75.503, 1.437],
  ["M6", 80.903, 1.437],
  ["M6", 86.303, 1.437],
  ["M6", 91.703, 1.437],
  ["M6", 97.103, 1.437],
  ["M6", 102.503, 1.437],
  ["M6", 107.903, 1.437],
  ["M6", 113.303, 1.437],
  ["M6", 118.703, 1.437],
  ["M6", 124.103, 1.437],
  ["M6", 129.503, 1.437],
  ["M6", 134.903, 1.437],
  ["M6", 140.303, 1.437],
  ["M6", 145.703, 1.437],
  ["M6", 151.103, 1.437],
  ["M6", 156.503, 1.437],
  ["M6", 161.903, 1.437],
  ["M6", 167.303, 1.437],
  ["M6", 172.703, 1.437],
  ["M6", 178.103, 1.437],
  ["M6", 183.503, 1.437],
  ["M6", 188.903, 1.437],
  ["M6", 194.303, 1.437],
  ["M6", 199.703, 1.437],
  ["M6", 205.103, 1.437],
  ["M6", 210.503, 1.437],
  ["M6", 215.903, 1.437],
  ["M6", 221.303, 1.437],
  ["M6", 226.703, 1.437],
  ["M6", 232.103, 1.437],
  ["M6", 237.503, 1.437],
  ["M6", 242.903, 1.437],
  ["M6", 248.303, 1.437],
  ["M6", 253.703, 1.437],
  ["M6", 259.103, 1.437],
  ["M6", 264.503, 1.437],
  ["M6", 5.303, 6.837],
  ["M6", 10.703, 6.837],
  ["M6", 16.103, 6.837],
  ["M6", 21.503, 6.837],
  ["M6", 26.903, 6.837],
  ["M6", 32.303, 6.837],
  ["M6", 37.703, 6.837],
  ["M6", 43.103, 6.837],
  ["M6", 48.503, 6.837],
  ["M6", 53.903, 6.837],
  ["M6", 59.303, 6.837],
  ["M6", 64.703, 6.837],
  ["M6", 70.103, 6.837],
  ["M6", 75.503, 6.837],
  ["M6", 80.903, 6.837],
  ["M6", 86.303, 6.837],
  ["M6", 91.703, 6.837],
  ["M6", 97.103, 6.837],
  ["M6", 102.503, 6.837],
  ["M6", 107.903, 6.837],
  ["M6", 113.303, 6.837],
  ["M6", 118.703, 6.837],
  ["M6", 124.103, 6.837],
  ["M6", 129.503, 6.837],
  ["M6", 134.903, 6.837],
  ["M6", 140.303, 6.837],
  ["M6", 145.703, 6.837],
  ["M6", 151.103, 6.837],
  ["M6", 156.503, 6.837],
  ["M6", 161.903, 6.837],
  ["M6", 167.303, 6.837],
  ["M6", 172.703, 6.837],
  ["M6", 178.103, 6.837],
  ["M6", 183.503, 6.837],
  ["M6", 188.903, 6.837],
  ["M6", 194.303, 6.837],
  ["M6", 199.703, 6.837],
  ["M6", 205.103, 6.837],
  ["M6", 210.503, 6.837],
  ["M6", 215.903, 6.837],
  ["M6", 221.303, 6.837],
  ["M6", 226.703, 6.837],
  ["M6", 232.103, 6.837],
  ["M6", 237.503, 6.837],
  ["M6", 242.903, 6.837],
  ["M6", 248.303, 6.837],
  ["M6", 253.703, 6.837],
  ["M6", 259.103, 6.837],
  ["M6", 264.503, 6.837],
  ["M6", 5.303, 12.237],
  ["M6", 10.703, 12.237],
  ["M6", 16.103, 12.237],
  ["M6", 21.503, 12.237],
  ["M6", 26.903, 12.237],
  ["M6", 32.303, 12.237],
  ["M6", 37.703, 12.237],
  ["M6", 43.103, 12.237],
  ["M6", 48.503, 12.237],
  ["M6", 53.903, 12.237],
  ["M6", 59.303, 12.237],
  ["M6", 64.703, 12.237],
  ["M6", 70.103, 12.237],
  ["M6", 75.503, 12.237],
  ["M6", 80.903, 12.237],
  ["M6", 86.303, 12.237],
  ["M6", 91.703, 12.237],
  ["M6", 97.103, 12.237],
  ["M6", 102.503, 12.237],
  ["M6", 107.903, 12.237],
  ["M6", 113.303, 12.237],
  ["M6", 118.703, 12.237],
  ["M6", 124.103, 12.237],
  ["M6", 129.503, 12.237],
  ["M6", 134.903, 12.237],
  ["M6", 140.303, 12.237],
  ["M6", 145.703, 12.237],
  ["M6", 151.103, 12.237],
  ["M6", 156.503, 12.237],
  ["M6", 161.903, 12.237],
  ["M6", 167.303, 12.237],
  ["M6", 172.703, 12.237],
  ["M6", 178.103, 12.237],
  ["M6", 183.503, 12.237],
  ["M6", 188.903, 12.237],
  ["M6", 194.303, 12.237],
  ["M6", 199.703, 12.237],
  ["M6", 205.103, 12.237],
  ["M6", 210.503, 12.237],
  ["M6", 215.903, 12.237],
  ["M6", 221.303, 12.237],
  ["M6", 226.703, 12.237],
  ["M6", 232.103, 12.237],
  ["M6", 237.503, 12.237],
  ["M6", 242.903, 12.237],
  ["M6", 248.303, 12.237],
  ["M6", 253.703, 12.237],
  ["M6", 259.103, 12.237],
  ["M6", 264.503, 12.237],
  ["M6", 5.303, 17.637],
  ["M6", 10.703, 17.637],
  ["M6", 16.103, 17.637],
  ["M6", 21.503, 17.637],
  ["M6", 26.903, 17.637],
  ["M6", 32.303, 17.637],
  ["M6", 37.703, 17.637],
  ["M6", 43.103, 17.637],
  ["M6", 48.503, 17.637],
  ["M6", 53.903, 17.637],
  ["M6", 59.303, 17.637],
  ["M6", 64.703, 17.637],
  ["M6", 70.103, 17.637],
  ["M6", 75.503, 17.637],
  ["M6", 80.903, 17.637],
  ["M6", 86.303, 17.637],
  ["M6", 91.703, 17.637],
  ["M6", 97.103, 17.637],
  ["M6", 102.503, 17.637],
  ["M6", 107.903, 17.637],
  ["M6", 113.303, 17.637],
  ["M6", 118.703, 17.637],
  ["M6", 124.103, 17.637],
  ["M6", 129.503, 17.637],
  ["M6", 134.903, 17.637],
  ["M6", 140.303, 17.637],
  ["M6", 145.703, 17.637],
  ["M6", 151.103, 17.637],
  ["M6", 156.503, 17.637],
  ["M6", 161.903, 17.637],
  ["M6", 167.303, 17.637],
  ["M6", 172.703, 17.637],
  ["M6", 178.103, 17.637],
  ["M6", 183.503, 17.637],
  ["M6", 188.903, 17.637],
  ["M6", 194.303, 17.637],
  ["M6", 199.703, 17.637],
  ["M6", 205.103, 17.637],
  ["M6", 210.503, 17.637],
  ["M6", 215.903, 17.637],
  ["M6", 221.303, 17.637],
  ["M6", 226.703, 17.637],
  ["M6", 232.103, 17.637],
  ["M6", 237.503, 17.637],
  ["M6", 242.903, 17.637],
  ["M6", 248.303, 17.637],
  ["M6", 253.703, 17.637],
  ["M6", 259.103, 17.637],
  ["M6", 264.503, 17.637],
  ["M6", 5.303, 23.037],
  ["M6", 10.703, 23.037],
  ["M6", 16.103, 23.037],
  ["M6", 21.503, 23.037],
  ["M6", 26.903, 23.037],
  ["M6", 32.303, 23.037],
  ["M6", 37.703, 23.037],
  ["M6", 43.103, 23.037],
  ["M6", 48.503, 23.037],
  ["M6", 53.903, 23.037],
  ["M6", 59.303, 23.037],
  ["M6", 64.703, 23.037],
  ["M6", 70.103, 23.037],
  ["M6", 75.503, 23.037],
  ["M6", 80.903, 23.037],
  ["M6", 86.303, 23.037],
  ["M6", 91.703, 23.037],
  ["M6", 97.103, 23.037],
  ["M6", 102.503, 23.037],
  ["M6", 107.903, 23.037],
  ["M6", 113.303, 23.037],
  ["M6", 118.703, 23.037],
  ["M6", 124.103, 23.037],
  ["M6", 129.503, 23.037],
  ["M6", 134.903, 23.037],
  ["M6", 140.303, 23.037],
  ["M6", 145.703, 23.037],
  ["M6", 151.103, 23.037],
  ["M6", 156.503, 23.037],
  ["M6", 161.903, 23.037],
  ["M6", 167.303, 23.037],
  ["M6", 172.703, 23.037],
  ["M6", 178.103, 23.037],
  ["M6", 183.503, 23.037],
  ["M6", 188.903, 23.037],
  ["M6", 194.303, 23.037],
  ["M6", 199.703, 23.037],
  ["M6", 205.103, 23.037],
  ["M6", 210.503, 23.037],
  ["M6", 215.903, 23.037],
  ["M6", 221.303, 23.037],
  ["M6", 226.703, 23.037],
  ["M6", 232.103, 23.037],
  ["M6", 237.503, 23.037],
  ["M6", 242.903, 23.037],
  ["M6", 248.303, 23.037],
  ["M6", 253.703, 23.037],
  ["M6", 259.103, 23.037],
  ["M6", 264.503, 23.037],
  ["M6", 5.303, 28.437],
  ["M6", 10.703, 28.437],
  ["M6", 16.103, 28.437],
  ["M6", 21.503, 28.437],
  ["M6", 26.903, 28.437],
  ["M6", 32.303, 28.437],
  ["M6", 37.703, 28.437],
  ["M6", 43.103, 28.437],
  ["M6", 48.503, 28.437],
  ["M6", 53.903, 28.437],
  ["M6", 59.303, 28.437],
  ["M6", 64.703, 28.437],
  ["M6", 70.103, 28.437],
  ["M6", 75.503, 28.437],
  ["M6", 80.903, 28.437],
  ["M6", 86.303, 28.437],
  ["M6", 91.703, 28.437],
  ["M6", 97.103, 28.437],
  ["M6", 102.503, 28.437],
  ["M6", 107.903, 28.437],
  ["M6", 113.303, 28.437],
  ["M6", 118.703, 28.437],
  ["M6", 124.103, 28.437],
  ["M6", 129.503, 28.437],
  ["M6", 134.903, 28.437],
  ["M6", 140.303, 28.437],
  ["M6", 145.703, 28.437],
  ["M6", 151.103, 28.437],
  ["M6", 156.503, 28.437],
  ["M6", 161.903, 28.437],
  ["M6", 167.303, 28.437],
  ["M6", 172.703, 28.437],
  ["M6", 178.103, 28.437],
  ["M6", 183.503, 28.437],
  ["M6", 188.903, 28.437],
  ["M6", 194.303, 28.437],
  ["M6", 199.703, 28.437],
  ["M6", 205.103, 28.437],
  ["M6", 210.503, 28.437],
  ["M6", 215.903, 28.437],
  ["M6", 221.303, 28.437],
  ["M6", 226.703, 28.437],
  ["M6", 232.103, 28.437],
  ["M6", 237.503, 28.437],
  ["M6", 242.903, 28.437],
  ["M6", 248.303, 28.437],
  ["M6", 253.703, 28.437],
  ["M6", 259.103, 28.437],
  ["M6", 264.503, 28.437],
  ["M6", 5.303, 33.837],
  ["M6", 10.703, 33.837],
  ["M6", 16.103, 33.837],
  ["M6", 21.503, 33.837],
  ["M6", 26.903, 33.837],
  ["M6", 32.303, 33.837],
  ["M6", 37.703, 33.837],
  ["M6", 43.103, 33.837],
  ["M6", 48.503, 33.837],
  ["M6", 53.903, 33.837],
  ["M6", 59.303, 33.837],
  ["M6", 64.703, 33.837],
  ["M6", 70.103, 33.837],
  ["M6", 75.503, 33.837],
  ["M6", 80.903, 33.837],
  ["M6", 86.303, 33.837],
  ["M6", 91.703, 33.837],
  ["M6", 97.103, 33.837],
  ["M6", 102.503, 33.837],
  ["M6", 107.903, 33.837],
  ["M6", 113.303, 33.837],
  ["M6", 118.703, 33.837],
  ["M6", 124.103, 33.837],
  ["M6", 129.503, 33.837],
  ["M6", 134.903, 33.837],
  ["M6", 140.303, 33.837],
  ["M6", 145.703, 33.837],
  ["M6", 151.103, 33.837],
  ["M6", 156.503, 33.837],
  ["M6", 161.903, 33.837],
  ["M6", 167.303, 33.837],
  ["M6", 172.703, 33.837],
  ["M6", 178.103, 33.837],
  ["M6", 183.503, 33.837],
  ["M6", 188.903, 33.837],
  ["M6", 194.303, 33.837],
  ["M6", 199.703, 33.837],
  ["M6", 205.103, 33.837],
  ["M6", 210.503, 33.837],
  ["M6", 215.903, 33.837],
  ["M6", 221.303, 33.837],
  ["M6", 226.703, 33.837],
  ["M6", 232.103, 33.837],
  ["M6", 237.503, 33.837],
  ["M6", 242.903, 33.837],
  ["M6", 248.303, 33.837],
  ["M6", 253.703, 33.837],
  ["M6", 259.103, 33.837],
  ["M6", 264.503, 33.837],
  ["M6", 5.303, 39.237],
  ["M6", 10.703, 39.237],
  ["M6", 16.103, 39.237],
  ["M6", 21.503, 39.237],
  ["M6", 26.903, 39.237],
  ["M6", 32.303, 39.237],
  ["M6", 37.703, 39.237],
  ["M6", 43.103, 39.237],
  ["M6", 48.503, 39.237],
  ["M6", 53.903, 39.237],
  ["M6", 59.303, 39.237],
  ["M6", 64.703, 39.237],
  ["M6", 70.103, 39.237],
  ["M6", 75.503, 39.237],
  ["M6", 80.903, 39.237],
  ["M6", 86.303, 39.237],
  ["M6", 91.703, 39.237],
  ["M6", 97.103, 39.237],
  ["M6", 102.503, 39.237],
  ["M6", 107.903, 39.237],
  ["M6", 113.303, 39.237],
  ["M6", 118.703, 39.237],
  ["M6", 124.103, 39.237],
  ["M6", 129.503, 39.237],
  ["M6", 134.903, 39.237],
  ["M6", 140.303, 39.237],
  ["M6", 145.703, 39.237],
  ["M6", 151.103, 39.237],
  ["M6", 156.503, 39.237],
  ["M6", 161.903, 39.237],
  ["M6", 167.303, 39.237],
  ["M6", 172.703, 39.237],
  ["M6", 178.103, 39.237],
  ["M6", 183.503, 39.237],
  ["M6", 188.903, 39.237],
  ["M6", 194.303, 39.237],
  ["M6", 199.703, 39.237],
  ["M6", 205.103, 39.237],
  ["M6", 210.503, 39.237],
  ["M6", 215.903, 39.237],
  ["M6", 221.303, 39.237],
  ["M6", 226.703, 39.237],
  ["M6", 232.103, 39.237],
  ["M6", 237.503, 39.237],
  ["M6", 242.903, 39.237],
  ["M6", 248.303, 39.237],
  ["M6", 253.703, 39.237],
  ["M6", 259.103, 39.237],
  ["M6", 264.503, 39.237],
  ["M6", 5.303, 44.637],
  ["M6", 10.703, 44.637],
  ["M6", 16.103, 44.637],
  ["M6", 21.503, 44.637],
  ["M6", 26.903, 44.637],
  ["M6", 32.303, 44.637],
  ["M6", 37.703, 44.637],
  ["M6", 43.103, 44.637],
  ["M6", 48.503, 44.637],
  ["M6", 53.903, 44.637],
  ["M6", 59.303, 44.637],
  ["M6", 64.703, 44.637],
  ["M6", 70.103, 44.637],
  ["M6", 75.503, 44.637],
  ["M6", 80.903, 44.637],
  ["M6", 86.303, 44.637],
  ["M6", 91.703, 44.637],
  ["M6", 97.103, 44.637],
  ["M6", 102.503, 44.637],
  ["M6", 107.903, 44.637],
  ["M6", 113.303, 44.637],
  ["M6", 118.703, 44.637],
  ["M6", 124.103, 44.637],
  ["M6", 129.503, 44.637],
  ["M6", 134.903, 44.637],
  ["M6", 140.303, 44.637],
  ["M6", 145.703, 44.637],
  ["M6", 151.103, 44.637],
  ["M6", 156.503, 44.637],
  ["M6", 161.903, 44.637],
  ["M6", 167.303, 44.637],
  ["M6", 172.703, 44.637],
  ["M6", 178.103, 44.637],
  ["M6", 183.503, 44.637],
  ["M6", 188.903, 44.637],
  ["M6", 194.303, 44.637],
  ["M6", 199.703, 44.637],
  ["M6", 205.103, 44.637],
  ["M6", 210.503, 44.637],
  ["M6", 215.903, 44.637],
  ["M6", 221.303, 44.637],
  ["M6", 226.703, 44.637],
  ["M6", 232.103, 44.637],
  ["M6", 237.503, 44.637],
  ["M6", 242.903, 44.637],
  ["M6", 248.303, 44.637],
  ["M6", 253.703, 44.637],
  ["M6", 259.103, 44.637],
  ["M6", 264.503, 44.637],
  ["M6", 5.303, 50.037],
  ["M6", 10.703, 50.037],
  ["M6", 16.103, 50.037],
  ["M6", 21.503, 50.037],
  ["M6", 26.903, 50.037],
  ["M6", 32.303, 50.037],
  ["M6", 37.703, 50.037],
  ["M6", 43.103, 50.037],
  ["M6", 48.503, 50.037],
  ["M6", 53.903, 50.037],
  ["M6", 59.303, 50.037],
  ["M6", 64.703, 50.037],
  ["M6", 70.103, 50.037],
  ["M6", 75.503, 50.037],
  ["M6", 80.903, 50.037],
  ["M6", 86.303, 50.037],
  ["M6", 91.703, 50.037],
  ["M6", 97.103, 50.037],
  ["M6", 102.503, 50.037],
  ["M6", 107.903, 50.037],
  ["M6", 113.303, 50.037],
  ["M6", 118.703, 50.037],
  ["M6", 124.103, 50.037],
  ["M6", 129.503, 50.037],
  ["M6", 134.903, 50.037],
  ["M6", 140.303, 50.037],
  ["M6", 145.703, 50.037],
  ["M6", 151.103, 50.037],
  ["M6", 156.503, 50.037],
  ["M6", 161.903, 50.037],
  ["M6", 167.303, 50.037],
  ["M6", 172.703, 50.037],
  ["M6", 178.103, 50.037],
  ["M6", 183.503, 50.037],
  ["M6", 188.903, 50.037],
  ["M6", 194.303, 50.037],
  ["M6", 199.703, 50.037],
  ["M6", 205.103, 50.037],
  ["M6", 210.503, 50.037],
  ["M6", 215.903, 50.037],
  ["M6", 221.303, 50.037],
  ["M6", 226.703, 50.037],
  ["M6", 232.103, 50.037],
  ["M6", 237.503, 50.037],
  ["M6", 242.903, 50.037],
  ["M6", 248.303, 50.037],
  ["M6", 253.703, 50.037],
  ["M6", 259.103, 50.037],
  ["M6", 264.503, 50.037],
  ["M6", 5.303, 55.437],
  ["M6", 10.703, 55.437],
  ["M6", 16.103, 55.437],
  ["M6", 21.503, 55.437],
  ["M6", 26.903, 55.437],
  ["M6", 32.303, 55.437],
  ["M6", 37.703, 55.437],
  ["M6", 43.103, 55.437],
  ["M6", 48.503, 55.437],
  ["M6", 53.903, 55.437],
  ["M6", 59.303, 55.437],
  ["M6", 64.703, 55.437],
  ["M6", 70.103, 55.437],
  ["M6", 75.503, 55.437],
  ["M6", 80.903, 55.437],
  ["M6", 86.303, 55.437],
  ["M6", 91.703, 55.437],
  ["M6", 97.103, 55.437],
  ["M6", 102.503, 55.437],
  ["M6", 107.903, 55.437],
  ["M6", 113.303, 55.437],
  ["M6", 118.703, 55.437],
  ["M6", 124.103, 55.437],
  ["M6", 129.503, 55.437],
  ["M6", 134.903, 55.437],
  ["M6", 140.303, 55.437],
  ["M6", 145.703, 55.437],
  ["M6", 151.103, 55.437],
  ["M6", 156.503, 55.437],
  ["M6", 161.903, 55.437],
  ["M6", 167.303, 55.437],
  ["M6", 172.703, 55.437],
  ["M6", 178.103, 55.437],
  ["M6", 183.503, 55.437],
  ["M6", 188.903, 55.437],
  ["M6", 194.303, 55.437],
  ["M6", 199.703, 55.437],
  ["M6", 205.103, 55.437],
  ["M6", 210.503, 55.437],
  ["M6", 215.903, 55.437],
  ["M6", 221.303, 55.437],
  ["M6", 226.703, 55.437],
  ["M6", 232.103, 55.437],
  ["M6", 237.503, 55.437],
  ["M6", 242.903, 55.437],
  ["M6", 248.303, 55.437],
  ["M6", 253.703, 55.437],
  ["M6", 259.103, 55.437],
  ["M6", 264.503, 55.437],
  ["M6", 5.303, 60.837],
  ["M6", 10.703, 60.837],
  ["M6", 16.103, 60.837],
  ["M6", 21.503, 60.837],
  ["M6", 26.903, 60.837],
  ["M6", 32.303, 60.837],
  ["M6", 37.703, 60.837],
  ["M6", 43.103, 60.837],
  ["M6", 48.503, 60.837],
  ["M6", 53.903, 60.837],
  ["M6", 59.303, 60.837],
  ["M6", 64.703, 60.837],
  ["M6", 70.103, 60.837],
  ["M6", 75.503, 60.837],
  ["M6", 80.903, 60.837],
  ["M6", 86.303, 60.837],
  ["M6", 91.703, 60.837],
  ["M6", 97.103, 60.837],
  ["M6", 102.503, 60.837],
  ["M6", 107.903, 60.837],
  ["M6", 113.303, 60.837],
  ["M6", 118.703, 60.837],
  ["M6", 124.103, 60.837],
  ["M6", 129.503, 60.837],
  ["M6", 134.903, 60.837],
  ["M6", 140.303, 60.837],
  ["M6", 145.703, 60.837],
  ["M6", 151.103, 60.837],
  ["M6", 156.503, 60.837],
  ["M6", 161.903, 60.837],
  ["M6", 167.303, 60.837],
  ["M6", 172.703, 60.837],
  ["M6", 178.103, 60.837],
  ["M6", 183.503, 60.837],
  ["M6", 188.903, 60.837],
  ["M6", 194.303, 60.837],
  ["M6", 199.703, 60.837],
  ["M6", 205.103, 60.837],
  ["M6", 210.503, 60.837],
  ["M6", 215.903, 60.837],
  ["M6", 221.303, 60.837],
  ["M6", 226.703, 60.837],
  ["M6", 232.103, 60.837],
  ["M6", 237.503, 60.837],
  ["M6", 242.903, 60.837],
  ["M6", 248.303, 60.837],
  ["M6", 253.703, 60.837],
  ["M6", 259.103, 60.837],
  ["M6", 264.503, 60.837],
  ["M6", 5.303, 66.237],
  ["M6", 10.703, 66.237],
  ["M6", 16.103, 66.237],
  ["M6", 21.503, 66.237],
  ["M6", 26.903, 66.237],
  ["M6", 32.303, 66.237],
  ["M6", 37.703, 66.237],
  ["M6", 43.103, 66.237],
  ["M6", 48.503, 66.237],
  ["M6", 53.903, 66.237],
  ["M6", 59.303, 66.237],
  ["M6", 64.703, 66.237],
  ["M6", 70.103, 66.237],
  ["M6", 75.503, 66.237],
  ["M6", 80.903, 66.237],
  ["M6", 86.303, 66.237],
  ["M6", 91.703, 66.237],
  ["M6", 97.103, 66.237],
  ["M6", 102.503, 66.237],
  ["M6", 107.903, 66.237],
  ["M6", 113.303, 66.237],
  ["M6", 118.703, 66.237],
  ["M6", 124.103, 66.237],
  ["M6", 129.503, 66.237],
  ["M6", 134.903, 66.237],
  ["M6", 140.303, 66.237],
  ["M6", 145.703, 66.237],
  ["M6", 151.103, 66.237],
  ["M6", 156.503, 66.237],
  ["M6", 161.903, 66.237],
  ["M6", 167.303, 66.237],
  ["M6", 172.703, 66.237],
  ["M6", 178.103, 66.237],
  ["M6", 183.503, 66.237],
  ["M6", 188.903, 66.237],
  ["M6", 194.303, 66.237],
  ["M6", 199.703, 66.237],
  ["M6", 205.103, 66.237],
  ["M6", 210.503, 66.237],
  ["M6", 215.903, 66.237],
  ["M6", 221.303, 66.237],
  ["M6", 226.703, 66.237],
  ["M6", 232.103, 66.237],
  ["M6", 237.503, 66.237],
  ["M6", 242.903, 66.237],
  ["M6", 248.303, 66.237],
  ["M6", 253.703, 66.237],
  ["M6", 259.103, 66.237],
  ["M6", 264.503, 66.237],
  ["M6", 5.303, 71.637],
  ["M6", 10.703, 71.637],
  ["M6", 16.103, 71.637],
  ["M6", 21.503, 71.637],
  ["M6", 26.903, 71.637],
  ["M6", 32.303, 71.637],
  ["M6", 37.703, 71.637],
  ["M6", 43.103, 71.637],
  ["M6", 48.503, 71.637],
  ["M6", 53.903, 71.637],
  ["M6", 59.303, 71.637],
  ["M6", 64.703, 71.637],
  ["M6", 70.103, 71.637],
  ["M6", 75.503, 71.637],
  ["M6", 80.903, 71.637],
  ["M6", 86.303, 71.637],
  ["M6", 91.703, 71.637],
  ["M6", 97.103, 71.637],
  ["M6", 102.503, 71.637],
  ["M6", 107.903, 71.637],
  ["M6", 113.303, 71.637],
  ["M6", 118.703, 71.637],
  ["M6", 124.103, 71.637],
  ["M6", 129.503, 71.637],
  ["M6", 134.903, 71.637],
  ["M6", 140.303, 71.637],
  ["M6", 145.703, 71.637],
  ["M6", 151.103, 71.637],
  ["M6", 156.503, 71.637],
  ["M6", 161.903, 71.637],
  ["M6", 167.303, 71.637],
  ["M6", 172.703, 71.637],
  ["M6", 178.103, 71.637],
  ["M6", 183.503, 71.637],
  ["M6", 188.903, 71.637],
  ["M6", 194.303, 71.637],
  ["M6", 199.703, 71.637],
  ["M6", 205.103, 71.637],
  ["M6", 210.503, 71.637],
  ["M6", 215.903, 71.637],
  ["M6", 221.303, 71.637],
  ["M6", 226.703, 71.637],
  ["M6", 232.103, 71.637],
  ["M6", 237.503, 71.637],
  ["M6", 242.903, 71.637],
  ["M6", 248.303, 71.637],
  ["M6", 253.703, 71.637],
  ["M6", 259.103, 71.637],
  ["M6", 264.503, 71.637],
  ["M6", 5.303, 77.037],
  ["M6", 10.703, 77.037],
  ["M6", 16.103, 77.037],
  ["M6", 21.503, 77.037],
  ["M6", 26.903, 77.037],
  ["M6", 32.303, 77.037],
  ["M6", 37.703, 77.037],
  ["M6", 43.103, 77.037],
  ["M6", 48.503, 77.037],
  ["M6", 53.903, 77.037],
  ["M6", 59.303, 77.037],
  ["M6", 64.703, 77.037],
  ["M6", 70.103, 77.037],
  ["M6", 75.503, 77.037],
  ["M6", 80.903, 77.037],
  ["M6", 86.303, 77.037],
  ["M6", 91.703, 77.037],
  ["M6", 97.103, 77.037],
  ["M6", 102.503, 77.037],
  ["M6", 107.903, 77.037],
  ["M6", 113.303, 77.037],
  ["M6", 118.703, 77.037],
  ["M6", 124.103, 77.037],
  ["M6", 129.503, 77.037],
  ["M6", 134.903, 77.037],
  ["M6", 140.303, 77.037],
  ["M6", 145.703, 77.037],
  ["M6", 151.103, 77.037],
  ["M6", 156.503, 77.037],
  ["M6", 161.903, 77.037],
  ["M6", 167.303, 77.037],
  ["M6", 172.703, 77.037],
  ["M6", 178.103, 77.037],
  ["M6", 183.503, 77.037],
  ["M6", 188.903, 77.037],
  ["M6", 194.303, 77.037],
  ["M6", 199.703, 77.037],
  ["M6", 205.103, 77.037],
  ["M6", 210.503, 77.037],
  ["M6", 215.903, 77.037],
  ["M6", 221.303, 77.037],
  ["M6", 226.703, 77.037],
  ["M6", 232.103, 77.037],
  ["M6", 237.503, 77.037],
  ["M6", 242.903, 77.037],
  ["M6", 248.303, 77.037],
  ["M6", 253.703, 77.037],
  ["M6", 259.103, 77.037],
  ["M6", 264.503, 77.037],
]
VSS = [
  ["M6", 4.687, 1.053],
  ["M6", 10.087, 1.053],
  ["M6", 15.487, 1.053],
  ["M6", 20.887, 1.053],
  ["M6", 26.287, 1.053],
  ["M6", 31.687, 1.053],
  ["M6", 37.087, 1.053],
  ["M6", 42.487, 1.053],
  ["M6", 47.887, 1.053],
  ["M6", 53.287, 1.053],
  ["M6", 58.687, 1.053],
  ["M6", 64.087, 1.053],
  ["M6", 69.487, 1.053],
  ["M6", 74.887, 1.053],
  ["M6", 80.287, 1.053],
  ["M6", 85.687, 1.053],
  ["M6", 91.087, 1.053],
  ["M6", 96.487, 1.053],
  ["M6", 101.887, 1.053],
  ["M6", 107.287, 1.053],
  ["M6", 112.687, 1.053],
  ["M6", 118.087, 1.053],
  ["M6", 123.487, 1.053],
  ["M6", 128.887, 1.053],
  ["M6", 134.287, 1.053],
  ["M6", 139.687, 1.053],
  ["M6", 145.087, 1.053],
  ["M6", 150.487, 1.053],
  ["M6", 155.887, 1.053],
  ["M6", 161.287, 1.053],
  ["M6", 166.687, 1.053],
  ["M6", 172.087, 1.053],
  ["M6", 177.487, 1.053],
  ["M6", 182.887, 1.053],
  ["M6", 188.287, 1.053],
  ["M6", 193.687, 1.053],
  ["M6", 199.087, 1.053],
  ["M6", 204.487, 1.053],
  ["M6", 209.887, 1.053],
  ["M6", 215.287, 1.053],
  ["M6", 220.687, 1.053],
  ["M6", 226.087, 1.053],
  ["M6", 231.487, 1.053],
  ["M6", 236.887, 1.053],
  ["M6", 242.287, 1.053],
  ["M6", 247.687, 1.053],
  ["M6", 253.087, 1.053],
  ["M6", 258.487, 1.053],
  ["M6", 263.887, 1.053],
  ["M6", 4.687, 6.453],
  ["M6", 10.087, 6.453],
  ["M6", 15.487, 6.453],
  ["M6", 20.887, 6.453],
  ["M6", 26.287, 6.453],
  ["M6", 31.687, 6.453],
  ["M6", 37.087, 6.453],
  ["M6", 42.487, 6.453],
  ["M6", 47.887, 6.453],
  ["M6", 53.287, 6.453],
  ["M6", 58.687, 6.453],
  ["M6", 64.087, 6.453],
  ["M6", 69.487, 6.453],
  ["M6", 74.887, 6.453],
  ["M6", 80.287, 6.453],
  ["M6", 85.687, 6.453],
  ["M6", 91.087, 6.453],
  ["M6", 96.487, 6.453],
  ["M6", 101.887, 6.453],
  ["M6", 107.287, 6.453],
  ["M6", 112.687, 6.453],
  ["M6", 118.087, 6.453],
  ["M6", 123.487, 6.453],
  ["M6", 128.887, 6.453],
  ["M6", 134.287, 6.453],
  ["M6", 139.687, 6.453],
  ["M6", 145.087, 6.453],
  ["M6", 150.487, 6.453],
  ["M6", 155.887, 6.453],
  ["M6", 161.287, 6.453],
  ["M6", 166.687, 6.453],
  ["M6", 172.087, 6.453],
  ["M6", 177.487, 6.453],
  ["M6", 182.887, 6.453],
  ["M6", 188.287, 6.453],
  ["M6", 193.687, 6.453],
  ["M6", 199.087, 6.453],
  ["M6", 204.487, 6.453],
  ["M6", 209.887, 6.453],
  ["M6", 215.287, 6.453],
  ["M6", 220.687, 6.453],
  ["M6", 226.087, 6.453],
  ["M6", 231.487, 6.453],
  ["M6", 236.887, 6.453],
  ["M6", 242.287, 6.453],
  ["M6", 247.687, 6.453],
  ["M6", 253.087, 6.453],
  ["M6", 258.487, 6.453],
  ["M6", 263.887, 6.453],
  ["M6", 4.687, 11.853],
  ["M6", 10.087, 11.853],
  ["M6", 15.487, 11.853],
  ["M6", 20.887, 11.853],
  ["M6", 26.287, 11.853],
  ["M6", 31.687, 11.853],
  ["M6", 37.087, 11.853],
  ["M6", 42.487, 11.853],
  ["M6", 47.887, 11.853],
  ["M6", 53.287, 11.853],
  ["M6", 58.687, 11.853],
  ["M6", 64.087, 11.853],
  ["M6", 69.487, 11.853],
  ["M6", 74.887, 11.853],
  ["M6", 80.287, 11.853],
  ["M6", 85.687, 11.853],
  ["M6", 91.087, 11.853],
  ["M6", 96.487, 11.853],
  ["M6", 101.887, 11.853],
  ["M6", 107.287, 11.853],
  ["M6", 112.687, 11.853],
  ["M6", 118.087, 11.853],
  ["M6", 123.487, 11.853],
  ["M6", 128.887, 11.853],
  ["M6", 134.287, 11.853],
  ["M6", 139.687, 11.853],
  ["M6", 145.087, 11.853],
  ["M6", 150.487, 11.853],
  ["M6", 155.887, 11.853],
  ["M6", 161.287, 11.853],
  ["M6", 166.687, 11.853],
  ["M6", 172.087, 11.853],
  ["M6", 177.487, 11.853],
  ["M6", 182.887, 11.853],
  ["M6", 188.287, 11.853],
  ["M6", 193.687, 11.853],
  ["M6", 199.087, 11.853],
  ["M6", 204.487, 11.853],
  ["M6", 209.887, 11.853],
  ["M6", 215.287, 11.853],
  ["M6", 220.687, 11.853],
  ["M6", 226.087, 11.853],
  ["M6", 231.487, 11.853],
  ["M6", 236.887, 11.853],
  ["M6", 242.287, 11.853],
  ["M6", 247.687, 11.853],
  ["M6", 253.087, 11.853],
  ["M6", 258.487, 11.853],
  ["M6", 263.887, 11.853],
  ["M6", 4.687, 17.253],
  ["M6", 10.087, 17.253],
  ["M6", 15.487, 17.253],
  ["M6", 20.887, 17.253],
  ["M6", 26.287, 17.253],
  ["M6", 31.687, 17.253],
  ["M6", 37.087, 17.253],
  ["M6", 42.487, 17.253],
  ["M6", 47.887, 17.253],
  ["M6", 53.287, 17.253],
  ["M6", 58.687, 17.253],
  ["M6", 64.087, 17.253],
  ["M6", 69.487, 17.253],
  ["M6", 74.887, 17.253],
  ["M6", 80.287, 17.253],
  ["M6", 85.687, 17.253],
  ["M6", 91.087, 17.253],
  ["M6", 96.487, 17.253],
  ["M6", 101.887, 17.253],
  ["M6", 107.287, 17.253],
  ["M6", 112.687, 17.253],
  ["M6", 118.087, 17.253],
  ["M6", 123.487, 17.253],
  ["M6", 128.887, 17.253],
  ["M6", 134.287, 17.253],
  ["M6", 139.687, 17.253],
  ["M6", 145.087, 17.253],
  ["M6", 150.487, 17.253],
  ["M6", 155.887, 17.253],
  ["M6", 161.287, 17.253],
  ["M6", 166.687, 17.253],
  ["M6", 172.087, 17.253],
  ["M6", 177.487, 17.253],
  ["M6", 182.887, 17.253],
  ["M6", 188.287, 17.253],
  ["M6", 193.687, 17.253],
  ["M6", 199.087, 17.253],
  ["M6", 204.487, 17.253],
  ["M6", 209.887, 17.253],
  ["M6", 215.287, 17.253],
  ["M6", 220.687, 17.253],
  ["M6", 226.087, 17.253],
  ["M6", 231.487, 17.253],
  ["M6", 236.887, 17.253],
  ["M6", 242.287, 17.253],
  ["M6", 247.687, 17.253],
  ["M6", 253.087, 17.253],
  ["M6", 258.487, 17.253],
  ["M6", 263.887, 17.253],
  ["M6", 4.687, 22.653],
  ["M6", 10.087, 22.653],
  ["M6", 15.487, 22.653],
  ["M6", 20.887, 22.653],
  ["M6", 26.287, 22.653],
  ["M6", 31.687, 22.653],
  ["M6", 37.087, 22.653],
  ["M6", 42.487, 22.653],
  ["M6", 47.887, 22.653],
  ["M6", 53.287, 22.653],
  ["M6", 58.687, 22.653],
  ["M6", 64.087, 22.653],
  ["M6", 69.487, 22.653],
  ["M6", 74.887, 22.653],
  ["M6", 80.287, 22.653],
  ["M6", 85.687, 22.653],
  ["M6", 91.087, 22.653],
  ["M6", 96.487, 22.653],
  ["M6", 101.887, 22.653],
  ["M6", 107.287, 22.653],
  ["M6", 112.687, 22.653],
  ["M6", 118.087, 22.653],
  ["M6", 123.487, 22.653],
  ["M6", 128.887, 22.653],
  ["M6", 134.287, 22.653],
  ["M6", 139.687, 22.653],
  ["M6", 145.087, 22.653],
  ["M6", 150.487, 22.653],
  ["M6", 155.887, 22.653],
  ["M6", 161.287, 22.653],
  ["M6", 166.687, 22.653],
  ["M6", 172.087, 22.653],
  ["M6", 177.487, 22.653],
  ["M6", 182.887, 22.653],
  ["M6", 188.287, 22.653],
  ["M6", 193.687, 22.653],
  ["M6", 199.087, 22.653],
  ["M6", 204.487, 22.653],
  ["M6", 209.887, 22.653],
  ["M6", 215.287, 22.653],
  ["M6", 220.687, 22.653],
  ["M6", 226.087, 22.653],
  ["M6", 231.487, 22.653],
  ["M6", 236.887, 22.653],
  ["M6", 242.287, 22.653],
  ["M6", 247.687, 22.653],
  ["M6", 253.087, 22.653],
  ["M6", 258.487, 22.653],
  ["M6", 263.887, 22.653],
  ["M6", 4.687, 28.053],
  ["M6", 10.087, 28.053],
  ["M6", 15.487, 28.053],
  ["M6", 20.887, 28.053],
  ["M6", 26.287, 28.053],
  ["M6", 31.687, 28.053],
  ["M6", 37.087, 28.053],
  ["M6", 42.487, 28.053],
  ["M6", 47.887, 28.053],
  ["M6", 53.287, 28.053],
  ["M6", 58.687, 28.053],
  ["M6", 64.087, 28.053],
  ["M6", 69.487, 28.053],
  ["M6", 74.887, 28.053],
  ["M6", 80.287, 28.053],
  ["M6", 85.687, 28.053],
  ["M6", 91.087, 28.053],
  ["M6", 96.487, 28.053],
  ["M6", 101.887, 28.053],
  ["M6", 107.287, 28.053],
  ["M6", 112.687, 28.053],
  ["M6", 118.087, 28.053],
  ["M6", 123.487, 28.053],
  ["M6", 128.887, 28.053],
  ["M6", 134.287, 28.053],
  ["M6", 139.687, 28.053],
  ["M6", 145.087, 28.053],
  ["M6", 150.487, 28.053],
  ["M6", 155.887, 28.053],
  ["M6", 161.287, 28.053],
  ["M6", 166.687, 28.053],
  ["M6", 172.087, 28.053],
  ["M6", 177.487, 28.053],
  ["M6", 182.887, 28.053],
  ["M6", 188.287, 28.053],
  ["M6", 193.687, 28.053],
  ["M6", 199.087, 28.053],
  ["M6", 204.487, 28.053],
  ["M6", 209.887, 28.053],
  ["M6", 215.287, 28.053],
  ["M6", 220.687, 28.053],
  ["M6", 226.087, 28.053],
  ["M6", 231.487, 28.053],
  ["M6", 236.887, 28.053],
  ["M6", 242.287, 28.053],
  ["M6", 247.687, 28.053],
  ["M6", 253.087, 28.053],
  ["M6", 258.487, 28.053],
  ["M6", 263.887, 28.053],
  ["M6", 4.687, 33.453],
  ["M6", 10.087, 33.453],
  ["M6", 15.487, 33.453],
  ["M6", 20.887, 33.453],
  ["M6", 26.287, 33.453],
  ["M6", 31.687, 33.453],
  ["M6", 37.087, 33.453],
  ["M6", 42.487, 33.453],
  ["M6", 47.887, 33.453],
  ["M6", 53.287, 33.453],
  ["M6", 58.687, 33.453],
  ["M6", 64.087, 33.453],
  ["M6", 69.487, 33.453],
  ["M6", 74.887, 33.453],
  ["M6", 80.287, 33.453],
  ["M6", 85.687, 33.453],
  ["M6", 91.087, 33.453],
  ["M6", 96.487, 33.453],
  ["M6", 101.887, 33.453],
  ["M6", 107.287, 33.453],
  ["M6", 112.687, 33.453],
  ["M6", 118.087, 33.453],
  ["M6", 123.487, 33.453],
  ["M6", 128.887, 33.453],
  ["M6", 134.287, 33.453],
  ["M6", 139.687, 33.453],
  ["M6", 145.087, 33.453],
  ["M6", 150.487, 33.453],
  ["M6", 155.887, 33.453],
  ["M6", 161.287, 33.453],
  ["M6", 166.687, 33.453],
  ["M6", 172.087, 33.453],
  ["M6", 177.487, 33.453],
  ["M6", 182.887, 33.453],
  ["M6", 188.287, 33.453],
  ["M6", 193.687, 33.453],
  ["M6", 199.087, 33.453],
  ["M6", 204.487, 33.453],
  ["M6", 209.887, 33.453],
  ["M6", 215.287, 33.453],
  ["M6", 220.687, 33.453],
  ["M6", 226.087, 33.453],
  ["M6", 231.487, 33.453],
  ["M6", 236.887, 33.453],
  ["M6", 242.287, 33.453],
  ["M6", 247.687, 33.453],
  ["M6", 253.087, 33.453],
  ["M6", 258.487, 33.453],
  ["M6", 263.887, 33.453],
  ["M6", 4.687, 38.853],
  ["M6", 10.087, 38.853],
  ["M6", 15.487, 38.853],
  ["M6", 20.887, 38.853],
  ["M6", 26.287, 38.853],
  ["M6", 31.687, 38.853],
  ["M6", 37.087, 38.853],
  ["M6", 42.487, 38.853],
  ["M6", 47.887, 38.853],
  ["M6", 53.287, 38.853],
  ["M6", 58.687, 38.853],
  ["M6", 64.087, 38.853],
  ["M6", 69.487, 38.853],
  ["M6", 74.887, 38.853],
  ["M6", 80.287, 38.853],
  ["M6", 85.687, 38.853],
  ["M6", 91.087, 38.853],
  ["M6", 96.487, 38.853],
  ["M6", 101.887, 38.853],
  ["M6", 107.287, 38.853],
  ["M6", 112.687, 38.853],
  ["M6", 118.087, 38.853],
  ["M6", 123.487, 38.853],
  ["M6", 128.887, 38.853],
  ["M6", 134.287, 38.853],
  ["M6", 139.687, 38.853],
  ["M6", 145.087, 38.853],
  ["M6", 150.487, 38.853],
  ["M6", 155.887, 38.853],
  ["M6", 161.287, 38.853],
  ["M6", 166.687, 38.853],
  ["M6", 172.087, 38.853],
  ["M6", 177.487, 38.853],
  ["M6", 182.887, 38.853],
  ["M6", 188.287, 38.853],
  ["M6", 193.687, 38.853],
  ["M6", 199.087, 38.853],
  ["M6", 204.487, 38.853],
  ["M6", 209.887, 38.853],
  ["M6", 215.287, 38.853],
  ["M6", 220.687, 38.853],
  ["M6", 226.087, 38.853],
  ["M6", 231.487, 38.853],
  ["M6", 236.887, 38.853],
  ["M6", 242.287, 38.853],
  ["M6", 247.687, 38.853],
  ["M6", 253.087, 38.853],
  ["M6", 258.487, 38.853],
  ["M6", 263.887, 38.853],
  ["M6", 4.687, 44.253],
  ["M6", 10.087, 44.253],
  ["M6", 15.487, 44.253],
  ["M6", 20.887, 44.253],
  ["M6", 26.287, 44.253],
  ["M6", 31.687, 44.253],
  ["M6", 37.087, 44.253],
  ["M6", 42.487, 44.253],
  ["M6", 47.887, 44.253],
  ["M6", 53.287, 44.253],
  ["M6", 58.687, 44.253],
  ["M6", 64.087, 44.253],
  ["M6", 69.487, 44.253],
  ["M6", 74.887, 44.253],
  ["M6", 80.287, 44.253],
  ["M6", 85.687, 44.253],
  ["M6", 91.087, 44.253],
  ["M6", 96.487, 44.253],
  ["M6", 101.887, 44.253],
  ["M6", 107.287, 44.253],
  ["M6", 112.687, 44.253],
  ["M6", 118.087, 44.253],
  ["M6", 123.487, 44.253],
  ["M6", 128.887, 44.253],
  ["M6", 134.287, 44.253],
  ["M6", 139.687, 44.253],
  ["M6", 145.087, 44.253],
  ["M6", 150.487, 44.253],
  ["M6", 155.887, 44.253],
  ["M6", 161.287, 44.253],
  ["M6", 166.687, 44.253],
  ["M6", 172.087, 44.253],
  ["M6", 177.487, 44.253],
  ["M6", 182.887, 44.253],
  ["M6", 188.287, 44.253],
  ["M6", 193.687, 44.253],
  ["M6", 199.087, 44.253],
  ["M6", 204.487, 44.253],
  ["M6", 209.887, 44.253],
  ["M6", 215.287, 44.253],
  ["M6", 220.687, 44.253],
  ["M6", 226.087, 44.253],
  ["M6", 231.487, 44.253],
  ["M6", 236.887, 44.253],
  ["M6", 242.287, 44.253],
  ["M6", 247.687, 44.253],
  ["M6", 253.087, 44.253],
  ["M6", 258.487, 44.253],
  ["M6", 263.887, 44.253],
  ["M6", 4.687, 49.653],
  ["M6", 10.087, 49.653],
  ["M6", 15.487, 49.653],
  ["M6", 20.887, 49.653],
  ["M6", 26.287, 49.653],
  ["M6", 31.687, 49.653],
  ["M6", 37.087, 49.653],
  ["M6", 42.487, 49.653],
  ["M6", 47.887, 49.653],
  ["M6", 53.287, 49.653],
  ["M6", 58.687, 49.653],
  ["M6", 64.087, 49.653],
  ["M6", 69.487, 49.653],
  ["M6", 74.887, 49.653],
  ["M6", 80.287, 49.653],
  ["M6", 85.687, 49.653],
  ["M6", 91.087, 49.653],
  ["M6", 96.487, 49.653],
  ["M6", 101.887, 49.653],
  ["M6", 107.287, 49.653],
  ["M6", 112.687, 49.653],
  ["M6", 118.087, 49.653],
  ["M6", 123.487, 49.653],
  ["M6", 128.887, 49.653],
  ["M6", 134.287, 49.653],
  ["M6", 139.687, 49.653],
  ["M6", 145.087, 49.653],
  ["M6", 150.487, 49.653],
  ["M6", 155.887, 49.653],
  ["M6", 161.287, 49.653],
  ["M6", 166.687, 49.653],
  ["M6", 172.087, 49.653],
  ["M6", 177.487, 49.653],
  ["M6", 182.887, 49.653],
  ["M6", 188.287, 49.653],
  ["M6", 193.687, 49.653],
  ["M6", 199.087, 49.653],
  ["M6", 204.487, 49.653],
  ["M6", 209.887, 49.653],
  ["M6", 215.287, 49.653],
  ["M6", 220.687, 49.653],
  ["M6", 226.087, 49.653],
  ["M6", 231.487, 49.653],
  ["M6", 236.887, 49.653],
  ["M6", 242.287, 49.653],
  ["M6", 247.687, 49.653],
  ["M6", 253.087, 49.653],
  ["M6", 258.487, 49.653],
  ["M6", 263.887, 49.653],
  ["M6", 4.687, 55.053],
  ["M6", 10.087, 55.053],
  ["M6", 15.487, 55.053],
  ["M6", 20.887, 55.053],
  ["M6", 26.287, 55.053],
  ["M6", 31.687, 55.053],
  ["M6", 37.087, 55.053],
  ["M6", 42.487, 55.053],
  ["M6", 47.887, 55.053],
  ["M6", 53.287, 55.053],
  ["M6", 58.687, 55.053],
  ["M6", 64.087, 55.053],
  ["M6", 69.487, 55.053],
  ["M6", 74.887, 55.053],
  ["M6", 80.287, 55.053],
  ["M6", 85.687, 55.053],
  ["M6", 91.087, 55.053],
  ["M6", 96.487, 55.053],
  ["M6", 101.887, 55.053],
  ["M6", 107.287, 55.053],
  ["M6", 112.687, 55.053],
  ["M6", 118.087, 55.053],
  ["M6", 123.487, 55.053],
  ["M6", 128.887, 55.053],
  ["M6", 134.287, 55.053],
  ["M6", 139.687, 55.053],
  ["M6", 145.087, 55.053],
  ["M6", 150.487, 55.053],
  ["M6", 155.887, 55.053],
  ["M6", 161.287, 55.053],
  ["M6", 166.687, 55.053],
  ["M6", 172.087, 55.053],
  ["M6", 177.487, 55.053],
  ["M6", 182.887, 55.053],
  ["M6", 188.287, 55.053],
  ["M6", 193.687, 55.053],
  ["M6", 199.087, 55.053],
  ["M6", 204.487, 55.053],
  ["M6", 209.887, 55.053],
  ["M6", 215.287, 55.053],
  ["M6", 220.687, 55.053],
  ["M6", 226.087, 55.053],
  ["M6", 231.487, 55.053],
  ["M6", 236.887, 55.053],
  ["M6", 242.287, 55.053],
  ["M6", 247.687, 55.053],
  ["M6", 253.087, 55.053],
  ["M6", 258.487, 55.053],
  ["M6", 263.887, 55.053],
  ["M6", 4.687, 60.453],
  ["M6", 10.087, 60.453],
  ["M6", 15.487, 60.453],
  ["M6", 20.887, 60.453],
  ["M6", 26.287, 60.453],
  ["M6", 31.687, 60.453],
  ["M6", 37.087, 60.453],
  ["M6", 42.487, 60.453],
  ["M6", 47.887, 60.453],
  ["M6", 53.287, 60.453],
  ["M6", 58.687, 60.453],
  ["M6", 64.087, 60.453],
  ["M6", 69.487, 60.453],
  ["M6", 74.887, 60.453],
  ["M6", 80.287, 60.453],
  ["M6", 85.687, 60.453],
  ["M6", 91.087, 60.453],
  ["M6", 96.487, 60.453],
  ["M6", 101.887, 60.453],
  ["M6", 107.287, 60.453],
  ["M6", 112.687, 60.453],
  ["M6", 118.087, 60.453],
  ["M6", 123.487, 60.453],
  ["M6", 128.887, 60.453],
  ["M6", 134.287, 60.453],
  ["M6", 139.687, 60.453],
  ["M6", 145.087, 60.453],
  ["M6", 150.487, 60.453],
  ["M6", 155.887, 60.453],
  ["M6", 161.287, 60.453],
  ["M6", 166.687, 60.453],
  ["M6", 172.087, 60.453],
  ["M6", 177.487, 60.453],
  ["M6", 182.887, 60.453],
  ["M6", 188.287, 60.453],
  ["M6", 193.687, 60.453],
  ["M6", 199.087, 60.453],
  ["M6", 204.487, 60.453],
  ["M6", 209.887, 60.453],
  ["M6", 215.287, 60.453],
  ["M6", 220.687, 60.453],
  ["M6", 226.087, 60.453],
  ["M6", 231.487, 60.453],
  ["M6", 236.887, 60.453],
  ["M6", 242.287, 60.453],
  ["M6", 247.687, 60.453],
  ["M6", 253.087, 60.453],
  ["M6", 258.487, 60.453],
  ["M6", 263.887, 60.453],
  ["M6", 4.687, 65.853],
  ["M6", 10.087, 65.853],
  ["M6", 15.487, 65.853],
  ["M6", 20.887, 65.853],
  ["M6", 26.287, 65.853],
  ["M6", 31.687, 65.853],
  ["M6", 37.087, 65.853],
  ["M6", 42.487, 65.853],
  ["M6", 47.887, 65.853],
  ["M6", 53.287, 65.853],
  ["M6", 58.687, 65.853],
  ["M6", 64.087, 65.853],
  ["M6", 69.487, 65.853],
  ["M6", 74.887, 65.853],
  ["M6", 80.287, 65.853],
  ["M6", 85.687, 65.853],
  ["M6", 91.087, 65.853],
  ["M6", 96.487, 65.853],
  ["M6", 101.887, 65.853],
  ["M6", 107.287, 65.853],
  ["M6", 112.687, 65.853],
  ["M6", 118.087, 65.853],
  ["M6", 123.487, 65.853],
  ["M6", 128.887, 65.853],
  ["M6", 134.287, 65.853],
  ["M6", 139.687, 65.853],
  ["M6", 145.087, 65.853],
  ["M6", 150.487, 65.853],
  ["M6", 155.887, 65.853],
  ["M6", 161.287, 65.853],
  ["M6", 166.687, 65.853],
  ["M6", 172.087, 65.853],
  ["M6", 177.487, 65.853],
  ["M6", 182.887, 65.853],
  ["M6", 188.287, 65.853],
  ["M6", 193.687, 65.853],
  ["M6", 199.087, 65.853],
  ["M6", 204.487, 65.853],
  ["M6", 209.887, 65.853],
  ["M6", 215.287, 65.853],
  ["M6", 220.687, 65.853],
  ["M6", 226.087, 65.853],
  ["M6", 231.487, 65.853],
  ["M6", 236.887, 65.853],
  ["M6", 242.287, 65.853],
  ["M6", 247.687, 65.853],
  ["M6", 253.087, 65.853],
  ["M6", 258.487, 65.853],
  ["M6", 263.887, 65.853],
  ["M6", 4.687, 71.253],
  ["M6", 10.087, 71.253],
  ["M6", 15.487, 71.253],
  ["M6", 20.887, 71.253],
  ["M6", 26.287, 71.253],
  ["M6", 31.687, 71.253],
  ["M6", 37.087, 71.253],
  ["M6", 42.487, 71.253],
  ["M6", 47.887, 71.253],
  ["M6", 53.287, 71.253],
  ["M6", 58.687, 71.253],
  ["M6", 64.087, 71.253],
  ["M6", 69.487, 71.253],
  ["M6", 74.887, 71.253],
  ["M6", 80.287, 71.253],
  ["M6", 85.687, 71.253],
  ["M6", 91.087, 71.253],
  ["M6", 96.487, 71.253],
  ["M6", 101.887, 71.253],
  ["M6", 107.287, 71.253],
  ["M6", 112.687, 71.253],
  ["M6", 118.087, 71.253],
  ["M6", 123.487, 71.253],
  ["M6", 128.887, 71.253],
  ["M6", 134.287, 71.253],
  ["M6", 139.687, 71.253],
  ["M6", 145.087, 71.253],
  ["M6", 150.487, 71.253],
  ["M6", 155.887, 71.253],
  ["M6", 161.287, 71.253],
  ["M6", 166.687, 71.253],
  ["M6", 172.087, 71.253],
  ["M6", 177.487, 71.253],
  ["M6", 182.887, 71.253],
  ["M6", 188.287, 71.253],
  ["M6", 193.687, 71.253],
  ["M6", 199.087, 71.253],
  ["M6", 204.487, 71.253],
  ["M6", 209.887, 71.253],
  ["M6", 215.287, 71.253],
  ["M6", 220.687, 71.253],
  ["M6", 226.087, 71.253],
  ["M6", 231.487, 71.253],
  ["M6", 236.887, 71.253],
  ["M6", 242.287, 71.253],
  ["M6", 247.687, 71.253],
  ["M6", 253.087, 71.253],
  ["M6", 258.487, 71.253],
  ["M6", 263.887, 71.253],
  ["M6", 4.687, 76.653],
  ["M6", 10.087, 76.653],
  ["M6", 15.487, 76.653],
  ["M6", 20.887, 76.653],
  ["M6", 26.287, 76.653],
  ["M6", 31.687, 76.653],
  ["M6", 37.087, 76.653],
  ["M6", 42.487, 76.653],
  ["M6", 47.887, 76.653],
  ["M6", 53.287, 76.653],
  ["M6", 58.687, 76.653],
  ["M6", 64.087, 76.653],
  ["M6", 69.487, 76.653],
  ["M6", 74.887, 76.653],
  ["M6", 80.287, 76.653],
  ["M6", 85.687, 76.653],
  ["M6", 91.087, 76.653],
  ["M6", 96.487, 76.653],
  ["M6", 101.887, 76.653],
  ["M6", 107.287, 76.653],
  ["M6", 112.687, 76.653],
  ["M6", 118.087, 76.653],
  ["M6", 123.487, 76.653],
  ["M6", 128.887, 76.653],
  ["M6", 134.287, 76.653],
  ["M6", 139.687, 76.653],
  ["M6", 145.087, 76.653],
  ["M6", 150.487, 76.653],
  ["M6", 155.887, 76.653],
  ["M6", 161.287, 76.653],
  ["M6", 166.687, 76.653],
  ["M6", 172.087, 76.653],
  ["M6", 177.487, 76.653],
  ["M6", 182.887, 76.653],
  ["M6", 188.287, 76.653],
  ["M6", 193.687, 76.653],
  ["M6", 199.087, 76.653],
  ["M6", 204.487, 76.653],
  ["M6", 209.887, 76.653],
  ["M6", 215.287, 76.653],
  ["M6", 220.687, 76.653],
  ["M6", 226.087, 76.653],
  ["M6", 231.487, 76.653],
  ["M6", 236.887, 76.653],
  ["M6", 242.287, 76.653],
  ["M6", 247.687, 76.653],
  ["M6", 253.087, 76.653],
  ["M6", 258.487, 76.653],
  ["M6", 263.887, 76.653],
]
