# written by scripts/power_sources.tcl: the M6 to M7 vias over u_slice0
[power.sources]
VDD = [
  ["M6", 7.632, 1.437],
  ["M6", 18.432, 1.437],
  ["M6", 29.232, 1.437],
  ["M6", 40.032, 1.437],
  ["M6", 50.832, 1.437],
  ["M6", 61.632, 1.437],
  ["M6", 72.432, 1.437],
  ["M6", 83.232, 1.437],
  ["M6", 94.032, 1.437],
  ["M6", 104.832, 1.437],
  ["M6", 115.632, 1.437],
  ["M6", 126.432, 1.437],
  ["M6", 137.232, 1.437],
  ["M6", 148.032, 1.437],
  ["M6", 158.832, 1.437],
  ["M6", 169.632, 1.437],
  ["M6", 180.432, 1.437],
  ["M6", 191.232, 1.437],
  ["M6", 202.032, 1.437],
  ["M6", 212.832, 1.437],
  ["M6", 223.632, 1.437],
  ["M6", 234.432, 1.437],
  ["M6", 245.232, 1.437],
  ["M6", 256.032, 1.437],
  ["M6", 7.632, 6.837],
  ["M6", 18.432, 6.837],
  ["M6", 29.232, 6.837],
  ["M6", 40.032, 6.837],
  ["M6", 50.832, 6.837],
  ["M6", 61.632, 6.837],
  ["M6", 72.432, 6.837],
  ["M6", 83.232, 6.837],
  ["M6", 94.032, 6.837],
  ["M6", 104.832, 6.837],
  ["M6", 115.632, 6.837],
  ["M6", 126.432, 6.837],
  ["M6", 137.232, 6.837],
  ["M6", 148.032, 6.837],
  ["M6", 158.832, 6.837],
  ["M6", 169.632, 6.837],
  ["M6", 180.432, 6.837],
  ["M6", 191.232, 6.837],
  ["M6", 202.032, 6.837],
  ["M6", 212.832, 6.837],
  ["M6", 223.632, 6.837],
  ["M6", 234.432, 6.837],
  ["M6", 245.232, 6.837],
  ["M6", 256.032, 6.837],
  ["M6", 7.632, 12.237],
  ["M6", 18.432, 12.237],
  ["M6", 29.232, 12.237],
  ["M6", 40.032, 12.237],
  ["M6", 50.832, 12.237],
  ["M6", 61.632, 12.237],
  ["M6", 72.432, 12.237],
  ["M6", 83.232, 12.237],
  ["M6", 94.032, 12.237],
  ["M6", 104.832, 12.237],
  ["M6", 115.632, 12.237],
  ["M6", 126.432, 12.237],
  ["M6", 137.232, 12.237],
  ["M6", 148.032, 12.237],
  ["M6", 158.832, 12.237],
  ["M6", 169.632, 12.237],
  ["M6", 180.432, 12.237],
  ["M6", 191.232, 12.237],
  ["M6", 202.032, 12.237],
  ["M6", 212.832, 12.237],
  ["M6", 223.632, 12.237],
  ["M6", 234.432, 12.237],
  ["M6", 245.232, 12.237],
  ["M6", 256.032, 12.237],
  ["M6", 7.632, 17.637],
  ["M6", 18.432, 17.637],
  ["M6", 29.232, 17.637],
  ["M6", 40.032, 17.637],
  ["M6", 50.832, 17.637],
  ["M6", 61.632, 17.637],
  ["M6", 72.432, 17.637],
  ["M6", 83.232, 17.637],
  ["M6", 94.032, 17.637],
  ["M6", 104.832, 17.637],
  ["M6", 115.632, 17.637],
  ["M6", 126.432, 17.637],
  ["M6", 137.232, 17.637],
  ["M6", 148.032, 17.637],
  ["M6", 158.832, 17.637],
  ["M6", 169.632, 17.637],
  ["M6", 180.432, 17.637],
  ["M6", 191.232, 17.637],
  ["M6", 202.032, 17.637],
  ["M6", 212.832, 17.637],
  ["M6", 223.632, 17.637],
  ["M6", 234.432, 17.637],
  ["M6", 245.232, 17.637],
  ["M6", 256.032, 17.637],
  ["M6", 7.632, 23.037],
  ["M6", 18.432, 23.037],
  ["M6", 29.232, 23.037],
  ["M6", 40.032, 23.037],
  ["M6", 50.832, 23.037],
  ["M6", 61.632, 23.037],
  ["M6", 72.432, 23.037],
  ["M6", 83.232, 23.037],
  ["M6", 94.032, 23.037],
  ["M6", 104.832, 23.037],
  ["M6", 115.632, 23.037],
  ["M6", 126.432, 23.037],
  ["M6", 137.232, 23.037],
  ["M6", 148.032, 23.037],
  ["M6", 158.832, 23.037],
  ["M6", 169.632, 23.037],
  ["M6", 180.432, 23.037],
  ["M6", 191.232, 23.037],
  ["M6", 202.032, 23.037],
  ["M6", 212.832, 23.037],
  ["M6", 223.632, 23.037],
  ["M6", 234.432, 23.037],
  ["M6", 245.232, 23.037],
  ["M6", 256.032, 23.037],
  ["M6", 7.632, 28.437],
  ["M6", 18.432, 28.437],
  ["M6", 29.232, 28.437],
  ["M6", 40.032, 28.437],
  ["M6", 50.832, 28.437],
  ["M6", 61.632, 28.437],
  ["M6", 72.432, 28.437],
  ["M6", 83.232, 28.437],
  ["M6", 94.032, 28.437],
  ["M6", 104.832, 28.437],
  ["M6", 115.632, 28.437],
  ["M6", 126.432, 28.437],
  ["M6", 137.232, 28.437],
  ["M6", 148.032, 28.437],
  ["M6", 158.832, 28.437],
  ["M6", 169.632, 28.437],
  ["M6", 180.432, 28.437],
  ["M6", 191.232, 28.437],
  ["M6", 202.032, 28.437],
  ["M6", 212.832, 28.437],
  ["M6", 223.632, 28.437],
  ["M6", 234.432, 28.437],
  ["M6", 245.232, 28.437],
  ["M6", 256.032, 28.437],
  ["M6", 7.632, 33.837],
  ["M6", 18.432, 33.837],
  ["M6", 29.232, 33.837],
  ["M6", 40.032, 33.837],
  ["M6", 50.832, 33.837],
  ["M6", 61.632, 33.837],
  ["M6", 72.432, 33.837],
  ["M6", 83.232, 33.837],
  ["M6", 94.032, 33.837],
  ["M6", 104.832, 33.837],
  ["M6", 115.632, 33.837],
  ["M6", 126.432, 33.837],
  ["M6", 137.232, 33.837],
  ["M6", 148.032, 33.837],
  ["M6", 158.832, 33.837],
  ["M6", 169.632, 33.837],
  ["M6", 180.432, 33.837],
  ["M6", 191.232, 33.837],
  ["M6", 202.032, 33.837],
  ["M6", 212.832, 33.837],
  ["M6", 223.632, 33.837],
  ["M6", 234.432, 33.837],
  ["M6", 245.232, 33.837],
  ["M6", 256.032, 33.837],
  ["M6", 7.632, 39.237],
  ["M6", 18.432, 39.237],
  ["M6", 29.232, 39.237],
  ["M6", 40.032, 39.237],
  ["M6", 50.832, 39.237],
  ["M6", 61.632, 39.237],
  ["M6", 72.432, 39.237],
  ["M6", 83.232, 39.237],
  ["M6", 94.032, 39.237],
  ["M6", 104.832, 39.237],
  ["M6", 115.632, 39.237],
  ["M6", 126.432, 39.237],
  ["M6", 137.232, 39.237],
  ["M6", 148.032, 39.237],
  ["M6", 158.832, 39.237],
  ["M6", 169.632, 39.237],
  ["M6", 180.432, 39.237],
  ["M6", 191.232, 39.237],
  ["M6", 202.032, 39.237],
  ["M6", 212.832, 39.237],
  ["M6", 223.632, 39.237],
  ["M6", 234.432, 39.237],
  ["M6", 245.232, 39.237],
  ["M6", 256.032, 39.237],
  ["M6", 7.632, 44.637],
  ["M6", 18.432, 44.637],
  ["M6", 29.232, 44.637],
  ["M6", 40.032, 44.637],
  ["M6", 50.832, 44.637],
  ["M6", 61.632, 44.637],
  ["M6", 72.432, 44.637],
  ["M6", 83.232, 44.637],
  ["M6", 94.032, 44.637],
  ["M6", 104.832, 44.637],
  ["M6", 115.632, 44.637],
  ["M6", 126.432, 44.637],
  ["M6", 137.232, 44.637],
  ["M6", 148.032, 44.637],
  ["M6", 158.832, 44.637],
  ["M6", 169.632, 44.637],
  ["M6", 180.432, 44.637],
  ["M6", 191.232, 44.637],
  ["M6", 202.032, 44.637],
  ["M6", 212.832, 44.637],
  ["M6", 223.632, 44.637],
  ["M6", 234.432, 44.637],
  ["M6", 245.232, 44.637],
  ["M6", 256.032, 44.637],
  ["M6", 7.632, 50.037],
  ["M6", 18.432, 50.037],
  ["M6", 29.232, 50.037],
  ["M6", 40.032, 50.037],
  ["M6", 50.832, 50.037],
  ["M6", 61.632, 50.037],
  ["M6", 72.432, 50.037],
  ["M6", 83.232, 50.037],
  ["M6", 94.032, 50.037],
  ["M6", 104.832, 50.037],
  ["M6", 115.632, 50.037],
  ["M6", 126.432, 50.037],
  ["M6", 137.232, 50.037],
  ["M6", 148.032, 50.037],
  ["M6", 158.832, 50.037],
  ["M6", 169.632, 50.037],
  ["M6", 180.432, 50.037],
  ["M6", 191.232, 50.037],
  ["M6", 202.032, 50.037],
  ["M6", 212.832, 50.037],
  ["M6", 223.632, 50.037],
  ["M6", 234.432, 50.037],
  ["M6", 245.232, 50.037],
  ["M6", 256.032, 50.037],
  ["M6", 7.632, 55.437],
  ["M6", 18.432, 55.437],
  ["M6", 29.232, 55.437],
  ["M6", 40.032, 55.437],
  ["M6", 50.832, 55.437],
  ["M6", 61.632, 55.437],
  ["M6", 72.432, 55.437],
  ["M6", 83.232, 55.437],
  ["M6", 94.032, 55.437],
  ["M6", 104.832, 55.437],
  ["M6", 115.632, 55.437],
  ["M6", 126.432, 55.437],
  ["M6", 137.232, 55.437],
  ["M6", 148.032, 55.437],
  ["M6", 158.832, 55.437],
  ["M6", 169.632, 55.437],
  ["M6", 180.432, 55.437],
  ["M6", 191.232, 55.437],
  ["M6", 202.032, 55.437],
  ["M6", 212.832, 55.437],
  ["M6", 223.632, 55.437],
  ["M6", 234.432, 55.437],
  ["M6", 245.232, 55.437],
  ["M6", 256.032, 55.437],
  ["M6", 7.632, 60.837],
  ["M6", 18.432, 60.837],
  ["M6", 29.232, 60.837],
  ["M6", 40.032, 60.837],
  ["M6", 50.832, 60.837],
  ["M6", 61.632, 60.837],
  ["M6", 72.432, 60.837],
  ["M6", 83.232, 60.837],
  ["M6", 94.032, 60.837],
  ["M6", 104.832, 60.837],
  ["M6", 115.632, 60.837],
  ["M6", 126.432, 60.837],
  ["M6", 137.232, 60.837],
  ["M6", 148.032, 60.837],
  ["M6", 158.832, 60.837],
  ["M6", 169.632, 60.837],
  ["M6", 180.432, 60.837],
  ["M6", 191.232, 60.837],
  ["M6", 202.032, 60.837],
  ["M6", 212.832, 60.837],
  ["M6", 223.632, 60.837],
  ["M6", 234.432, 60.837],
  ["M6", 245.232, 60.837],
  ["M6", 256.032, 60.837],
  ["M6", 7.632, 66.237],
  ["M6", 18.432, 66.237],
  ["M6", 29.232, 66.237],
  ["M6", 40.032, 66.237],
  ["M6", 50.832, 66.237],
  ["M6", 61.632, 66.237],
  ["M6", 72.432, 66.237],
  ["M6", 83.232, 66.237],
  ["M6", 94.032, 66.237],
  ["M6", 104.832, 66.237],
  ["M6", 115.632, 66.237],
  ["M6", 126.432, 66.237],
  ["M6", 137.232, 66.237],
  ["M6", 148.032, 66.237],
  ["M6", 158.832, 66.237],
  ["M6", 169.632, 66.237],
  ["M6", 180.432, 66.237],
  ["M6", 191.232, 66.237],
  ["M6", 202.032, 66.237],
  ["M6", 212.832, 66.237],
  ["M6", 223.632, 66.237],
  ["M6", 234.432, 66.237],
  ["M6", 245.232, 66.237],
  ["M6", 256.032, 66.237],
  ["M6", 7.632, 71.637],
  ["M6", 18.432, 71.637],
  ["M6", 29.232, 71.637],
  ["M6", 40.032, 71.637],
  ["M6", 50.832, 71.637],
  ["M6", 61.632, 71.637],
  ["M6", 72.432, 71.637],
  ["M6", 83.232, 71.637],
  ["M6", 94.032, 71.637],
  ["M6", 104.832, 71.637],
  ["M6", 115.632, 71.637],
  ["M6", 126.432, 71.637],
  ["M6", 137.232, 71.637],
  ["M6", 148.032, 71.637],
  ["M6", 158.832, 71.637],
  ["M6", 169.632, 71.637],
  ["M6", 180.432, 71.637],
  ["M6", 191.232, 71.637],
  ["M6", 202.032, 71.637],
  ["M6", 212.832, 71.637],
  ["M6", 223.632, 71.637],
  ["M6", 234.432, 71.637],
  ["M6", 245.232, 71.637],
  ["M6", 256.032, 71.637],
  ["M6", 7.632, 77.037],
  ["M6", 18.432, 77.037],
  ["M6", 29.232, 77.037],
  ["M6", 40.032, 77.037],
  ["M6", 50.832, 77.037],
  ["M6", 61.632, 77.037],
  ["M6", 72.432, 77.037],
  ["M6", 83.232, 77.037],
  ["M6", 94.032, 77.037],
  ["M6", 104.832, 77.037],
  ["M6", 115.632, 77.037],
  ["M6", 126.432, 77.037],
  ["M6", 137.232, 77.037],
  ["M6", 148.032, 77.037],
  ["M6", 158.832, 77.037],
  ["M6", 169.632, 77.037],
  ["M6", 180.432, 77.037],
  ["M6", 191.232, 77.037],
  ["M6", 202.032, 77.037],
  ["M6", 212.832, 77.037],
  ["M6", 223.632, 77.037],
  ["M6", 234.432, 77.037],
  ["M6", 245.232, 77.037],
  ["M6", 256.032, 77.037],
]
VSS = [
  ["M6", 6.960, 1.053],
  ["M6", 17.760, 1.053],
  ["M6", 28.560, 1.053],
  ["M6", 39.360, 1.053],
  ["M6", 50.160, 1.053],
  ["M6", 60.960, 1.053],
  ["M6", 71.760, 1.053],
  ["M6", 82.560, 1.053],
  ["M6", 93.360, 1.053],
  ["M6", 104.160, 1.053],
  ["M6", 114.960, 1.053],
  ["M6", 125.760, 1.053],
  ["M6", 136.560, 1.053],
  ["M6", 147.360, 1.053],
  ["M6", 158.160, 1.053],
  ["M6", 168.960, 1.053],
  ["M6", 179.760, 1.053],
  ["M6", 190.560, 1.053],
  ["M6", 201.360, 1.053],
  ["M6", 212.160, 1.053],
  ["M6", 222.960, 1.053],
  ["M6", 233.760, 1.053],
  ["M6", 244.560, 1.053],
  ["M6", 255.360, 1.053],
  ["M6", 6.960, 6.453],
  ["M6", 17.760, 6.453],
  ["M6", 28.560, 6.453],
  ["M6", 39.360, 6.453],
  ["M6", 50.160, 6.453],
  ["M6", 60.960, 6.453],
  ["M6", 71.760, 6.453],
  ["M6", 82.560, 6.453],
  ["M6", 93.360, 6.453],
  ["M6", 104.160, 6.453],
  ["M6", 114.960, 6.453],
  ["M6", 125.760, 6.453],
  ["M6", 136.560, 6.453],
  ["M6", 147.360, 6.453],
  ["M6", 158.160, 6.453],
  ["M6", 168.960, 6.453],
  ["M6", 179.760, 6.453],
  ["M6", 190.560, 6.453],
  ["M6", 201.360, 6.453],
  ["M6", 212.160, 6.453],
  ["M6", 222.960, 6.453],
  ["M6", 233.760, 6.453],
  ["M6", 244.560, 6.453],
  ["M6", 255.360, 6.453],
  ["M6", 6.960, 11.853],
  ["M6", 17.760, 11.853],
  ["M6", 28.560, 11.853],
  ["M6", 39.360, 11.853],
  ["M6", 50.160, 11.853],
  ["M6", 60.960, 11.853],
  ["M6", 71.760, 11.853],
  ["M6", 82.560, 11.853],
  ["M6", 93.360, 11.853],
  ["M6", 104.160, 11.853],
  ["M6", 114.960, 11.853],
  ["M6", 125.760, 11.853],
  ["M6", 136.560, 11.853],
  ["M6", 147.360, 11.853],
  ["M6", 158.160, 11.853],
  ["M6", 168.960, 11.853],
  ["M6", 179.760, 11.853],
  ["M6", 190.560, 11.853],
  ["M6", 201.360, 11.853],
  ["M6", 212.160, 11.853],
  ["M6", 222.960, 11.853],
  ["M6", 233.760, 11.853],
  ["M6", 244.560, 11.853],
  ["M6", 255.360, 11.853],
  ["M6", 6.960, 17.253],
  ["M6", 17.760, 17.253],
  ["M6", 28.560, 17.253],
  ["M6", 39.360, 17.253],
  ["M6", 50.160, 17.253],
  ["M6", 60.960, 17.253],
  ["M6", 71.760, 17.253],
  ["M6", 82.560, 17.253],
  ["M6", 93.360, 17.253],
  ["M6", 104.160, 17.253],
  ["M6", 114.960, 17.253],
  ["M6", 125.760, 17.253],
  ["M6", 136.560, 17.253],
  ["M6", 147.360, 17.253],
  ["M6", 158.160, 17.253],
  ["M6", 168.960, 17.253],
  ["M6", 179.760, 17.253],
  ["M6", 190.560, 17.253],
  ["M6", 201.360, 17.253],
  ["M6", 212.160, 17.253],
  ["M6", 222.960, 17.253],
  ["M6", 233.760, 17.253],
  ["M6", 244.560, 17.253],
  ["M6", 255.360, 17.253],
  ["M6", 6.960, 22.653],
  ["M6", 17.760, 22.653],
  ["M6", 28.560, 22.653],
  ["M6", 39.360, 22.653],
  ["M6", 50.160, 22.653],
  ["M6", 60.960, 22.653],
  ["M6", 71.760, 22.653],
  ["M6", 82.560, 22.653],
  ["M6", 93.360, 22.653],
  ["M6", 104.160, 22.653],
  ["M6", 114.960, 22.653],
  ["M6", 125.760, 22.653],
  ["M6", 136.560, 22.653],
  ["M6", 147.360, 22.653],
  ["M6", 158.160, 22.653],
  ["M6", 168.960, 22.653],
  ["M6", 179.760, 22.653],
  ["M6", 190.560, 22.653],
  ["M6", 201.360, 22.653],
  ["M6", 212.160, 22.653],
  ["M6", 222.960, 22.653],
  ["M6", 233.760, 22.653],
  ["M6", 244.560, 22.653],
  ["M6", 255.360, 22.653],
  ["M6", 6.960, 28.053],
  ["M6", 17.760, 28.053],
  ["M6", 28.560, 28.053],
  ["M6", 39.360, 28.053],
  ["M6", 50.160, 28.053],
  ["M6", 60.960, 28.053],
  ["M6", 71.760, 28.053],
  ["M6", 82.560, 28.053],
  ["M6", 93.360, 28.053],
  ["M6", 104.160, 28.053],
  ["M6", 114.960, 28.053],
  ["M6", 125.760, 28.053],
  ["M6", 136.560, 28.053],
  ["M6", 147.360, 28.053],
  ["M6", 158.160, 28.053],
  ["M6", 168.960, 28.053],
  ["M6", 179.760, 28.053],
  ["M6", 190.560, 28.053],
  ["M6", 201.360, 28.053],
  ["M6", 212.160, 28.053],
  ["M6", 222.960, 28.053],
  ["M6", 233.760, 28.053],
  ["M6", 244.560, 28.053],
  ["M6", 255.360, 28.053],
  ["M6", 6.960, 33.453],
  ["M6", 17.760, 33.453],
  ["M6", 28.560, 33.453],
  ["M6", 39.360, 33.453],
  ["M6", 50.160, 33.453],
  ["M6", 60.960, 33.453],
  ["M6", 71.760, 33.453],
  ["M6", 82.560, 33.453],
  ["M6", 93.360, 33.453],
  ["M6", 104.160, 33.453],
  ["M6", 114.960, 33.453],
  ["M6", 125.760, 33.453],
  ["M6", 136.560, 33.453],
  ["M6", 147.360, 33.453],
  ["M6", 158.160, 33.453],
  ["M6", 168.960, 33.453],
  ["M6", 179.760, 33.453],
  ["M6", 190.560, 33.453],
  ["M6", 201.360, 33.453],
  ["M6", 212.160, 33.453],
  ["M6", 222.960, 33.453],
  ["M6", 233.760, 33.453],
  ["M6", 244.560, 33.453],
  ["M6", 255.360, 33.453],
  ["M6", 6.960, 38.853],
  ["M6", 17.760, 38.853],
  ["M6", 28.560, 38.853],
  ["M6", 39.360, 38.853],
  ["M6", 50.160, 38.853],
  ["M6", 60.960, 38.853],
  ["M6", 71.760, 38.853],
  ["M6", 82.560, 38.853],
  ["M6", 93.360, 38.853],
  ["M6", 104.160, 38.853],
  ["M6", 114.960, 38.853],
  ["M6", 125.760, 38.853],
  ["M6", 136.560, 38.853],
  ["M6", 147.360, 38.853],
  ["M6", 158.160, 38.853],
  ["M6", 168.960, 38.853],
  ["M6", 179.760, 38.853],
  ["M6", 190.560, 38.853],
  ["M6", 201.360, 38.853],
  ["M6", 212.160, 38.853],
  ["M6", 222.960, 38.853],
  ["M6", 233.760, 38.853],
  ["M6", 244.560, 38.853],
  ["M6", 255.360, 38.853],
  ["M6", 6.960, 44.253],
  ["M6", 17.760, 44.253],
  ["M6", 28.560, 44.253],
  ["M6", 39.360, 44.253],
  ["M6", 50.160, 44.253],
  ["M6", 60.960, 44.253],
  ["M6", 71.760, 44.253],
  ["M6", 82.560, 44.253],
  ["M6", 93.360, 44.253],
  ["M6", 104.160, 44.253],
  ["M6", 114.960, 44.253],
  ["M6", 125.760, 44.253],
  ["M6", 136.560, 44.253],
  ["M6", 147.360, 44.253],
  ["M6", 158.160, 44.253],
  ["M6", 168.960, 44.253],
  ["M6", 179.760, 44.253],
  ["M6", 190.560, 44.253],
  ["M6", 201.360, 44.253],
  ["M6", 212.160, 44.253],
  ["M6", 222.960, 44.253],
  ["M6", 233.760, 44.253],
  ["M6", 244.560, 44.253],
  ["M6", 255.360, 44.253],
  ["M6", 6.960, 49.653],
  ["M6", 17.760, 49.653],
  ["M6", 28.560, 49.653],
  ["M6", 39.360, 49.653],
  ["M6", 50.160, 49.653],
  ["M6", 60.960, 49.653],
  ["M6", 71.760, 49.653],
  ["M6", 82.560, 49.653],
  ["M6", 93.360, 49.653],
  ["M6", 104.160, 49.653],
  ["M6", 114.960, 49.653],
  ["M6", 125.760, 49.653],
  ["M6", 136.560, 49.653],
  ["M6", 147.360, 49.653],
  ["M6", 158.160, 49.653],
  ["M6", 168.960, 49.653],
  ["M6", 179.760, 49.653],
  ["M6", 190.560, 49.653],
  ["M6", 201.360, 49.653],
  ["M6", 212.160, 49.653],
  ["M6", 222.960, 49.653],
  ["M6", 233.760, 49.653],
  ["M6", 244.560, 49.653],
  ["M6", 255.360, 49.653],
  ["M6", 6.960, 55.053],
  ["M6", 17.760, 55.053],
  ["M6", 28.560, 55.053],
  ["M6", 39.360, 55.053],
  ["M6", 50.160, 55.053],
  ["M6", 60.960, 55.053],
  ["M6", 71.760, 55.053],
  ["M6", 82.560, 55.053],
  ["M6", 93.360, 55.053],
  ["M6", 104.160, 55.053],
  ["M6", 114.960, 55.053],
  ["M6", 125.760, 55.053],
  ["M6", 136.560, 55.053],
  ["M6", 147.360, 55.053],
  ["M6", 158.160, 55.053],
  ["M6", 168.960, 55.053],
  ["M6", 179.760, 55.053],
  ["M6", 190.560, 55.053],
  ["M6", 201.360, 55.053],
  ["M6", 212.160, 55.053],
  ["M6", 222.960, 55.053],
  ["M6", 233.760, 55.053],
  ["M6", 244.560, 55.053],
  ["M6", 255.360, 55.053],
  ["M6", 6.960, 60.453],
  ["M6", 17.760, 60.453],
  ["M6", 28.560, 60.453],
  ["M6", 39.360, 60.453],
  ["M6", 50.160, 60.453],
  ["M6", 60.960, 60.453],
  ["M6", 71.760, 60.453],
  ["M6", 82.560, 60.453],
  ["M6", 93.360, 60.453],
  ["M6", 104.160, 60.453],
  ["M6", 114.960, 60.453],
  ["M6", 125.760, 60.453],
  ["M6", 136.560, 60.453],
  ["M6", 147.360, 60.453],
  ["M6", 158.160, 60.453],
  ["M6", 168.960, 60.453],
  ["M6", 179.760, 60.453],
  ["M6", 190.560, 60.453],
  ["M6", 201.360, 60.453],
  ["M6", 212.160, 60.453],
  ["M6", 222.960, 60.453],
  ["M6", 233.760, 60.453],
  ["M6", 244.560, 60.453],
  ["M6", 255.360, 60.453],
  ["M6", 6.960, 65.853],
  ["M6", 17.760, 65.853],
  ["M6", 28.560, 65.853],
  ["M6", 39.360, 65.853],
  ["M6", 50.160, 65.853],
  ["M6", 60.960, 65.853],
  ["M6", 71.760, 65.853],
  ["M6", 82.560, 65.853],
  ["M6", 93.360, 65.853],
  ["M6", 104.160, 65.853],
  ["M6", 114.960, 65.853],
  ["M6", 125.760, 65.853],
  ["M6", 136.560, 65.853],
  ["M6", 147.360, 65.853],
  ["M6", 158.160, 65.853],
  ["M6", 168.960, 65.853],
  ["M6", 179.760, 65.853],
  ["M6", 190.560, 65.853],
  ["M6", 201.360, 65.853],
  ["M6", 212.160, 65.853],
  ["M6", 222.960, 65.853],
  ["M6", 233.760, 65.853],
  ["M6", 244.560, 65.853],
  ["M6", 255.360, 65.853],
  ["M6", 6.960, 71.253],
  ["M6", 17.760, 71.253],
  ["M6", 28.560, 71.253],
  ["M6", 39.360, 71.253],
  ["M6", 50.160, 71.253],
  ["M6", 60.960, 71.253],
  ["M6", 71.760, 71.253],
  ["M6", 82.560, 71.253],
  ["M6", 93.360, 71.253],
  ["M6", 104.160, 71.253],
  ["M6", 114.960, 71.253],
  ["M6", 125.760, 71.253],
  ["M6", 136.560, 71.253],
  ["M6", 147.360, 71.253],
  ["M6", 158.160, 71.253],
  ["M6", 168.960, 71.253],
  ["M6", 179.760, 71.253],
  ["M6", 190.560, 71.253],
  ["M6", 201.360, 71.253],
  ["M6", 212.160, 71.253],
  ["M6", 222.960, 71.253],
  ["M6", 233.760, 71.253],
  ["M6", 244.560, 71.253],
  ["M6", 255.360, 71.253],
  ["M6", 6.960, 76.653],
  ["M6", 17.760, 76.653],
  ["M6", 28.560, 76.653],
  ["M6", 39.360, 76.653],
  ["M6", 50.160, 76.653],
  ["M6", 60.960, 76.653],
  ["M6", 71.760, 76.653],
  ["M6", 82.560, 76.653],
  ["M6", 93.360, 76.653],
  ["M6", 104.160, 76.653],
  ["M6", 114.960, 76.653],
  ["M6", 125.760, 76.653],
  ["M6", 136.560, 76.653],
  ["M6", 147.360, 76.653],
  ["M6", 158.160, 76.653],
  ["M6", 168.960, 76.653],
  ["M6", 179.760, 76.653],
  ["M6", 190.560, 76.653],
  ["M6", 201.360, 76.653],
  ["M6", 212.160, 76.653],
  ["M6", 222.960, 76.653],
  ["M6", 233.760, 76.653],
  ["M6", 244.560, 76.653],
  ["M6", 255.360, 76.653],
]
