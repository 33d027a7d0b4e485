# written by scripts/power_sources.tcl: bump sites at 43.2 um with 16.0 um pads
[power.sources]
VDD = [
  ["M9", 8.560, 14.400],
  ["M9", 94.960, 14.400],
  ["M9", 181.360, 14.400],
  ["M9", 267.760, 14.400],
  ["M9", 354.160, 14.400],
  ["M9", 440.560, 14.400],
  ["M9", 526.960, 14.400],
  ["M9", 613.360, 14.400],
  ["M9", 8.560, 16.000],
  ["M9", 94.960, 16.000],
  ["M9", 181.360, 16.000],
  ["M9", 267.760, 16.000],
  ["M9", 354.160, 16.000],
  ["M9", 440.560, 16.000],
  ["M9", 526.960, 16.000],
  ["M9", 613.360, 16.000],
  ["M9", 8.560, 17.600],
  ["M9", 94.960, 17.600],
  ["M9", 181.360, 17.600],
  ["M9", 267.760, 17.600],
  ["M9", 354.160, 17.600],
  ["M9", 440.560, 17.600],
  ["M9", 526.960, 17.600],
  ["M9", 613.360, 17.600],
  ["M9", 8.560, 19.200],
  ["M9", 94.960, 19.200],
  ["M9", 181.360, 19.200],
  ["M9", 267.760, 19.200],
  ["M9", 354.160, 19.200],
  ["M9", 440.560, 19.200],
  ["M9", 526.960, 19.200],
  ["M9", 613.360, 19.200],
  ["M9", 8.560, 20.800],
  ["M9", 94.960, 20.800],
  ["M9", 181.360, 20.800],
  ["M9", 267.760, 20.800],
  ["M9", 354.160, 20.800],
  ["M9", 440.560, 20.800],
  ["M9", 526.960, 20.800],
  ["M9", 613.360, 20.800],
  ["M9", 8.560, 22.400],
  ["M9", 94.960, 22.400],
  ["M9", 181.360, 22.400],
  ["M9", 267.760, 22.400],
  ["M9", 354.160, 22.400],
  ["M9", 440.560, 22.400],
  ["M9", 526.960, 22.400],
  ["M9", 613.360, 22.400],
  ["M9", 8.560, 24.000],
  ["M9", 94.960, 24.000],
  ["M9", 181.360, 24.000],
  ["M9", 267.760, 24.000],
  ["M9", 354.160, 24.000],
  ["M9", 440.560, 24.000],
  ["M9", 526.960, 24.000],
  ["M9", 613.360, 24.000],
  ["M9", 8.560, 25.600],
  ["M9", 94.960, 25.600],
  ["M9", 181.360, 25.600],
  ["M9", 267.760, 25.600],
  ["M9", 354.160, 25.600],
  ["M9", 440.560, 25.600],
  ["M9", 526.960, 25.600],
  ["M9", 613.360, 25.600],
  ["M9", 8.560, 27.200],
  ["M9", 94.960, 27.200],
  ["M9", 181.360, 27.200],
  ["M9", 267.760, 27.200],
  ["M9", 354.160, 27.200],
  ["M9", 440.560, 27.200],
  ["M9", 526.960, 27.200],
  ["M9", 613.360, 27.200],
  ["M9", 8.560, 28.800],
  ["M9", 94.960, 28.800],
  ["M9", 181.360, 28.800],
  ["M9", 267.760, 28.800],
  ["M9", 354.160, 28.800],
  ["M9", 440.560, 28.800],
  ["M9", 526.960, 28.800],
  ["M9", 613.360, 28.800],
  ["M9", 51.760, 57.600],
  ["M9", 138.160, 57.600],
  ["M9", 224.560, 57.600],
  ["M9", 310.960, 57.600],
  ["M9", 397.360, 57.600],
  ["M9", 483.760, 57.600],
  ["M9", 570.160, 57.600],
  ["M9", 51.760, 59.200],
  ["M9", 138.160, 59.200],
  ["M9", 224.560, 59.200],
  ["M9", 310.960, 59.200],
  ["M9", 397.360, 59.200],
  ["M9", 483.760, 59.200],
  ["M9", 570.160, 59.200],
  ["M9", 51.760, 60.800],
  ["M9", 138.160, 60.800],
  ["M9", 224.560, 60.800],
  ["M9", 310.960, 60.800],
  ["M9", 397.360, 60.800],
  ["M9", 483.760, 60.800],
  ["M9", 570.160, 60.800],
  ["M9", 51.760, 62.400],
  ["M9", 138.160, 62.400],
  ["M9", 224.560, 62.400],
  ["M9", 310.960, 62.400],
  ["M9", 397.360, 62.400],
  ["M9", 483.760, 62.400],
  ["M9", 570.160, 62.400],
  ["M9", 51.760, 64.000],
  ["M9", 138.160, 64.000],
  ["M9", 224.560, 64.000],
  ["M9", 310.960, 64.000],
  ["M9", 397.360, 64.000],
  ["M9", 483.760, 64.000],
  ["M9", 570.160, 64.000],
  ["M9", 51.760, 65.600],
  ["M9", 138.160, 65.600],
  ["M9", 224.560, 65.600],
  ["M9", 310.960, 65.600],
  ["M9", 397.360, 65.600],
  ["M9", 483.760, 65.600],
  ["M9", 570.160, 65.600],
  ["M9", 51.760, 67.200],
  ["M9", 138.160, 67.200],
  ["M9", 224.560, 67.200],
  ["M9", 310.960, 67.200],
  ["M9", 397.360, 67.200],
  ["M9", 483.760, 67.200],
  ["M9", 570.160, 67.200],
  ["M9", 51.760, 68.800],
  ["M9", 138.160, 68.800],
  ["M9", 224.560, 68.800],
  ["M9", 310.960, 68.800],
  ["M9", 397.360, 68.800],
  ["M9", 483.760, 68.800],
  ["M9", 570.160, 68.800],
  ["M9", 51.760, 70.400],
  ["M9", 138.160, 70.400],
  ["M9", 224.560, 70.400],
  ["M9", 310.960, 70.400],
  ["M9", 397.360, 70.400],
  ["M9", 483.760, 70.400],
  ["M9", 570.160, 70.400],
  ["M9", 51.760, 72.000],
  ["M9", 138.160, 72.000],
  ["M9", 224.560, 72.000],
  ["M9", 310.960, 72.000],
  ["M9", 397.360, 72.000],
  ["M9", 483.760, 72.000],
  ["M9", 570.160, 72.000],
  ["M9", 8.560, 100.800],
  ["M9", 94.960, 100.800],
  ["M9", 181.360, 100.800],
  ["M9", 267.760, 100.800],
  ["M9", 354.160, 100.800],
  ["M9", 440.560, 100.800],
  ["M9", 526.960, 100.800],
  ["M9", 613.360, 100.800],
  ["M9", 8.560, 102.400],
  ["M9", 94.960, 102.400],
  ["M9", 181.360, 102.400],
  ["M9", 267.760, 102.400],
  ["M9", 354.160, 102.400],
  ["M9", 440.560, 102.400],
  ["M9", 526.960, 102.400],
  ["M9", 613.360, 102.400],
  ["M9", 8.560, 104.000],
  ["M9", 94.960, 104.000],
  ["M9", 181.360, 104.000],
  ["M9", 267.760, 104.000],
  ["M9", 354.160, 104.000],
  ["M9", 440.560, 104.000],
  ["M9", 526.960, 104.000],
  ["M9", 613.360, 104.000],
  ["M9", 8.560, 105.600],
  ["M9", 94.960, 105.600],
  ["M9", 181.360, 105.600],
  ["M9", 267.760, 105.600],
  ["M9", 354.160, 105.600],
  ["M9", 440.560, 105.600],
  ["M9", 526.960, 105.600],
  ["M9", 613.360, 105.600],
  ["M9", 8.560, 107.200],
  ["M9", 94.960, 107.200],
  ["M9", 181.360, 107.200],
  ["M9", 267.760, 107.200],
  ["M9", 354.160, 107.200],
  ["M9", 440.560, 107.200],
  ["M9", 526.960, 107.200],
  ["M9", 613.360, 107.200],
  ["M9", 8.560, 108.800],
  ["M9", 94.960, 108.800],
  ["M9", 181.360, 108.800],
  ["M9", 267.760, 108.800],
  ["M9", 354.160, 108.800],
  ["M9", 440.560, 108.800],
  ["M9", 526.960, 108.800],
  ["M9", 613.360, 108.800],
  ["M9", 8.560, 110.400],
  ["M9", 94.960, 110.400],
  ["M9", 181.360, 110.400],
  ["M9", 267.760, 110.400],
  ["M9", 354.160, 110.400],
  ["M9", 440.560, 110.400],
  ["M9", 526.960, 110.400],
  ["M9", 613.360, 110.400],
  ["M9", 8.560, 112.000],
  ["M9", 94.960, 112.000],
  ["M9", 181.360, 112.000],
  ["M9", 267.760, 112.000],
  ["M9", 354.160, 112.000],
  ["M9", 440.560, 112.000],
  ["M9", 526.960, 112.000],
  ["M9", 613.360, 112.000],
  ["M9", 8.560, 113.600],
  ["M9", 94.960, 113.600],
  ["M9", 181.360, 113.600],
  ["M9", 267.760, 113.600],
  ["M9", 354.160, 113.600],
  ["M9", 440.560, 113.600],
  ["M9", 526.960, 113.600],
  ["M9", 613.360, 113.600],
  ["M9", 8.560, 115.200],
  ["M9", 94.960, 115.200],
  ["M9", 181.360, 115.200],
  ["M9", 267.760, 115.200],
  ["M9", 354.160, 115.200],
  ["M9", 440.560, 115.200],
  ["M9", 526.960, 115.200],
  ["M9", 613.360, 115.200],
  ["M9", 51.760, 144.000],
  ["M9", 138.160, 144.000],
  ["M9", 224.560, 144.000],
  ["M9", 310.960, 144.000],
  ["M9", 397.360, 144.000],
  ["M9", 483.760, 144.000],
  ["M9", 570.160, 144.000],
  ["M9", 51.760, 145.600],
  ["M9", 138.160, 145.600],
  ["M9", 224.560, 145.600],
  ["M9", 310.960, 145.600],
  ["M9", 397.360, 145.600],
  ["M9", 483.760, 145.600],
  ["M9", 570.160, 145.600],
  ["M9", 51.760, 147.200],
  ["M9", 138.160, 147.200],
  ["M9", 224.560, 147.200],
  ["M9", 310.960, 147.200],
  ["M9", 397.360, 147.200],
  ["M9", 483.760, 147.200],
  ["M9", 570.160, 147.200],
  ["M9", 51.760, 148.800],
  ["M9", 138.160, 148.800],
  ["M9", 224.560, 148.800],
  ["M9", 310.960, 148.800],
  ["M9", 397.360, 148.800],
  ["M9", 483.760, 148.800],
  ["M9", 570.160, 148.800],
  ["M9", 51.760, 150.400],
  ["M9", 138.160, 150.400],
  ["M9", 224.560, 150.400],
  ["M9", 310.960, 150.400],
  ["M9", 397.360, 150.400],
  ["M9", 483.760, 150.400],
  ["M9", 570.160, 150.400],
  ["M9", 51.760, 152.000],
  ["M9", 138.160, 152.000],
  ["M9", 224.560, 152.000],
  ["M9", 310.960, 152.000],
  ["M9", 397.360, 152.000],
  ["M9", 483.760, 152.000],
  ["M9", 570.160, 152.000],
  ["M9", 51.760, 153.600],
  ["M9", 138.160, 153.600],
  ["M9", 224.560, 153.600],
  ["M9", 310.960, 153.600],
  ["M9", 397.360, 153.600],
  ["M9", 483.760, 153.600],
  ["M9", 570.160, 153.600],
  ["M9", 51.760, 155.200],
  ["M9", 138.160, 155.200],
  ["M9", 224.560, 155.200],
  ["M9", 310.960, 155.200],
  ["M9", 397.360, 155.200],
  ["M9", 483.760, 155.200],
  ["M9", 570.160, 155.200],
  ["M9", 51.760, 156.800],
  ["M9", 138.160, 156.800],
  ["M9", 224.560, 156.800],
  ["M9", 310.960, 156.800],
  ["M9", 397.360, 156.800],
  ["M9", 483.760, 156.800],
  ["M9", 570.160, 156.800],
  ["M9", 51.760, 158.400],
  ["M9", 138.160, 158.400],
  ["M9", 224.560, 158.400],
  ["M9", 310.960, 158.400],
  ["M9", 397.360, 158.400],
  ["M9", 483.760, 158.400],
  ["M9", 570.160, 158.400],
  ["M9", 8.560, 187.200],
  ["M9", 94.960, 187.200],
  ["M9", 181.360, 187.200],
  ["M9", 267.760, 187.200],
  ["M9", 354.160, 187.200],
  ["M9", 440.560, 187.200],
  ["M9", 526.960, 187.200],
  ["M9", 613.360, 187.200],
  ["M9", 8.560, 188.800],
  ["M9", 94.960, 188.800],
  ["M9", 181.360, 188.800],
  ["M9", 267.760, 188.800],
  ["M9", 354.160, 188.800],
  ["M9", 440.560, 188.800],
  ["M9", 526.960, 188.800],
  ["M9", 613.360, 188.800],
  ["M9", 8.560, 190.400],
  ["M9", 94.960, 190.400],
  ["M9", 181.360, 190.400],
  ["M9", 267.760, 190.400],
  ["M9", 354.160, 190.400],
  ["M9", 440.560, 190.400],
  ["M9", 526.960, 190.400],
  ["M9", 613.360, 190.400],
  ["M9", 8.560, 192.000],
  ["M9", 94.960, 192.000],
  ["M9", 181.360, 192.000],
  ["M9", 267.760, 192.000],
  ["M9", 354.160, 192.000],
  ["M9", 440.560, 192.000],
  ["M9", 526.960, 192.000],
  ["M9", 613.360, 192.000],
  ["M9", 8.560, 193.600],
  ["M9", 94.960, 193.600],
  ["M9", 181.360, 193.600],
  ["M9", 267.760, 193.600],
  ["M9", 354.160, 193.600],
  ["M9", 440.560, 193.600],
  ["M9", 526.960, 193.600],
  ["M9", 613.360, 193.600],
  ["M9", 8.560, 195.200],
  ["M9", 94.960, 195.200],
  ["M9", 181.360, 195.200],
  ["M9", 267.760, 195.200],
  ["M9", 354.160, 195.200],
  ["M9", 440.560, 195.200],
  ["M9", 526.960, 195.200],
  ["M9", 613.360, 195.200],
  ["M9", 8.560, 196.800],
  ["M9", 94.960, 196.800],
  ["M9", 181.360, 196.800],
  ["M9", 267.760, 196.800],
  ["M9", 354.160, 196.800],
  ["M9", 440.560, 196.800],
  ["M9", 526.960, 196.800],
  ["M9", 613.360, 196.800],
  ["M9", 8.560, 198.400],
  ["M9", 94.960, 198.400],
  ["M9", 181.360, 198.400],
  ["M9", 267.760, 198.400],
  ["M9", 354.160, 198.400],
  ["M9", 440.560, 198.400],
  ["M9", 526.960, 198.400],
  ["M9", 613.360, 198.400],
  ["M9", 8.560, 200.000],
  ["M9", 94.960, 200.000],
  ["M9", 181.360, 200.000],
  ["M9", 267.760, 200.000],
  ["M9", 354.160, 200.000],
  ["M9", 440.560, 200.000],
  ["M9", 526.960, 200.000],
  ["M9", 613.360, 200.000],
  ["M9", 8.560, 201.600],
  ["M9", 94.960, 201.600],
  ["M9", 181.360, 201.600],
  ["M9", 267.760, 201.600],
  ["M9", 354.160, 201.600],
  ["M9", 440.560, 201.600],
  ["M9", 526.960, 201.600],
  ["M9", 613.360, 201.600],
  ["M9", 51.760, 230.400],
  ["M9", 138.160, 230.400],
  ["M9", 224.560, 230.400],
  ["M9", 310.960, 230.400],
  ["M9", 397.360, 230.400],
  ["M9", 483.760, 230.400],
  ["M9", 570.160, 230.400],
  ["M9", 51.760, 232.000],
  ["M9", 138.160, 232.000],
  ["M9", 224.560, 232.000],
  ["M9", 310.960, 232.000],
  ["M9", 397.360, 232.000],
  ["M9", 483.760, 232.000],
  ["M9", 570.160, 232.000],
  ["M9", 51.760, 233.600],
  ["M9", 138.160, 233.600],
  ["M9", 224.560, 233.600],
  ["M9", 310.960, 233.600],
  ["M9", 397.360, 233.600],
  ["M9", 483.760, 233.600],
  ["M9", 570.160, 233.600],
  ["M9", 51.760, 235.200],
  ["M9", 138.160, 235.200],
  ["M9", 224.560, 235.200],
  ["M9", 310.960, 235.200],
  ["M9", 397.360, 235.200],
  ["M9", 483.760, 235.200],
  ["M9", 570.160, 235.200],
  ["M9", 51.760, 236.800],
  ["M9", 138.160, 236.800],
  ["M9", 224.560, 236.800],
  ["M9", 310.960, 236.800],
  ["M9", 397.360, 236.800],
  ["M9", 483.760, 236.800],
  ["M9", 570.160, 236.800],
  ["M9", 51.760, 238.400],
  ["M9", 138.160, 238.400],
  ["M9", 224.560, 238.400],
  ["M9", 310.960, 238.400],
  ["M9", 397.360, 238.400],
  ["M9", 483.760, 238.400],
  ["M9", 570.160, 238.400],
  ["M9", 51.760, 240.000],
  ["M9", 138.160, 240.000],
  ["M9", 224.560, 240.000],
  ["M9", 310.960, 240.000],
  ["M9", 397.360, 240.000],
  ["M9", 483.760, 240.000],
  ["M9", 570.160, 240.000],
  ["M9", 51.760, 241.600],
  ["M9", 138.160, 241.600],
  ["M9", 224.560, 241.600],
  ["M9", 310.960, 241.600],
  ["M9", 397.360, 241.600],
  ["M9", 483.760, 241.600],
  ["M9", 570.160, 241.600],
  ["M9", 51.760, 243.200],
  ["M9", 138.160, 243.200],
  ["M9", 224.560, 243.200],
  ["M9", 310.960, 243.200],
  ["M9", 397.360, 243.200],
  ["M9", 483.760, 243.200],
  ["M9", 570.160, 243.200],
  ["M9", 51.760, 244.800],
  ["M9", 138.160, 244.800],
  ["M9", 224.560, 244.800],
  ["M9", 310.960, 244.800],
  ["M9", 397.360, 244.800],
  ["M9", 483.760, 244.800],
  ["M9", 570.160, 244.800],
  ["M9", 8.560, 273.600],
  ["M9", 94.960, 273.600],
  ["M9", 181.360, 273.600],
  ["M9", 267.760, 273.600],
  ["M9", 8.560, 275.200],
  ["M9", 94.960, 275.200],
  ["M9", 181.360, 275.200],
  ["M9", 267.760, 275.200],
  ["M9", 8.560, 276.800],
  ["M9", 94.960, 276.800],
  ["M9", 181.360, 276.800],
  ["M9", 267.760, 276.800],
  ["M9", 8.560, 278.400],
  ["M9", 94.960, 278.400],
  ["M9", 181.360, 278.400],
  ["M9", 267.760, 278.400],
  ["M9", 8.560, 280.000],
  ["M9", 94.960, 280.000],
  ["M9", 181.360, 280.000],
  ["M9", 267.760, 280.000],
  ["M9", 8.560, 281.600],
  ["M9", 94.960, 281.600],
  ["M9", 181.360, 281.600],
  ["M9", 267.760, 281.600],
  ["M9", 8.560, 283.200],
  ["M9", 94.960, 283.200],
  ["M9", 181.360, 283.200],
  ["M9", 267.760, 283.200],
  ["M9", 8.560, 284.800],
  ["M9", 94.960, 284.800],
  ["M9", 181.360, 284.800],
  ["M9", 267.760, 284.800],
  ["M9", 8.560, 286.400],
  ["M9", 94.960, 286.400],
  ["M9", 181.360, 286.400],
  ["M9", 267.760, 286.400],
  ["M9", 8.560, 288.000],
  ["M9", 94.960, 288.000],
  ["M9", 181.360, 288.000],
  ["M9", 267.760, 288.000],
  ["M9", 51.760, 316.800],
  ["M9", 138.160, 316.800],
  ["M9", 224.560, 316.800],
  ["M9", 310.960, 316.800],
  ["M9", 51.760, 318.400],
  ["M9", 138.160, 318.400],
  ["M9", 224.560, 318.400],
  ["M9", 310.960, 318.400],
  ["M9", 51.760, 320.000],
  ["M9", 138.160, 320.000],
  ["M9", 224.560, 320.000],
  ["M9", 310.960, 320.000],
  ["M9", 51.760, 321.600],
  ["M9", 138.160, 321.600],
  ["M9", 224.560, 321.600],
  ["M9", 310.960, 321.600],
  ["M9", 51.760, 323.200],
  ["M9", 138.160, 323.200],
  ["M9", 224.560, 323.200],
  ["M9", 310.960, 323.200],
  ["M9", 51.760, 324.800],
  ["M9", 138.160, 324.800],
  ["M9", 224.560, 324.800],
  ["M9", 310.960, 324.800],
  ["M9", 51.760, 326.400],
  ["M9", 138.160, 326.400],
  ["M9", 224.560, 326.400],
  ["M9", 310.960, 326.400],
  ["M9", 51.760, 328.000],
  ["M9", 138.160, 328.000],
  ["M9", 224.560, 328.000],
  ["M9", 310.960, 328.000],
  ["M9", 51.760, 329.600],
  ["M9", 138.160, 329.600],
  ["M9", 224.560, 329.600],
  ["M9", 310.960, 329.600],
  ["M9", 51.760, 331.200],
  ["M9", 138.160, 331.200],
  ["M9", 224.560, 331.200],
  ["M9", 310.960, 331.200],
  ["M9", 8.560, 360.000],
  ["M9", 94.960, 360.000],
  ["M9", 181.360, 360.000],
  ["M9", 267.760, 360.000],
  ["M9", 8.560, 361.600],
  ["M9", 94.960, 361.600],
  ["M9", 181.360, 361.600],
  ["M9", 267.760, 361.600],
  ["M9", 8.560, 363.200],
  ["M9", 94.960, 363.200],
  ["M9", 181.360, 363.200],
  ["M9", 267.760, 363.200],
  ["M9", 8.560, 364.800],
  ["M9", 94.960, 364.800],
  ["M9", 181.360, 364.800],
  ["M9", 267.760, 364.800],
  ["M9", 8.560, 366.400],
  ["M9", 94.960, 366.400],
  ["M9", 181.360, 366.400],
  ["M9", 267.760, 366.400],
  ["M9", 8.560, 368.000],
  ["M9", 94.960, 368.000],
  ["M9", 181.360, 368.000],
  ["M9", 267.760, 368.000],
  ["M9", 8.560, 369.600],
  ["M9", 94.960, 369.600],
  ["M9", 181.360, 369.600],
  ["M9", 267.760, 369.600],
  ["M9", 8.560, 371.200],
  ["M9", 94.960, 371.200],
  ["M9", 181.360, 371.200],
  ["M9", 267.760, 371.200],
  ["M9", 8.560, 372.800],
  ["M9", 94.960, 372.800],
  ["M9", 181.360, 372.800],
  ["M9", 267.760, 372.800],
  ["M9", 8.560, 374.400],
  ["M9", 94.960, 374.400],
  ["M9", 181.360, 374.400],
  ["M9", 267.760, 374.400],
  ["M9", 51.760, 403.200],
  ["M9", 138.160, 403.200],
  ["M9", 224.560, 403.200],
  ["M9", 310.960, 403.200],
  ["M9", 51.760, 404.800],
  ["M9", 138.160, 404.800],
  ["M9", 224.560, 404.800],
  ["M9", 310.960, 404.800],
  ["M9", 51.760, 406.400],
  ["M9", 138.160, 406.400],
  ["M9", 224.560, 406.400],
  ["M9", 310.960, 406.400],
  ["M9", 51.760, 408.000],
  ["M9", 138.160, 408.000],
  ["M9", 224.560, 408.000],
  ["M9", 310.960, 408.000],
  ["M9", 51.760, 409.600],
  ["M9", 138.160, 409.600],
  ["M9", 224.560, 409.600],
  ["M9", 310.960, 409.600],
  ["M9", 51.760, 411.200],
  ["M9", 138.160, 411.200],
  ["M9", 224.560, 411.200],
  ["M9", 310.960, 411.200],
  ["M9", 51.760, 412.800],
  ["M9", 138.160, 412.800],
  ["M9", 224.560, 412.800],
  ["M9", 310.960, 412.800],
  ["M9", 51.760, 414.400],
  ["M9", 138.160, 414.400],
  ["M9", 224.560, 414.400],
  ["M9", 310.960, 414.400],
  ["M9", 51.760, 416.000],
  ["M9", 138.160, 416.000],
  ["M9", 224.560, 416.000],
  ["M9", 310.960, 416.000],
  ["M9", 51.760, 417.600],
  ["M9", 138.160, 417.600],
  ["M9", 224.560, 417.600],
  ["M9", 310.960, 417.600],
  ["M9", 8.560, 446.400],
  ["M9", 94.960, 446.400],
  ["M9", 181.360, 446.400],
  ["M9", 267.760, 446.400],
  ["M9", 8.560, 448.000],
  ["M9", 94.960, 448.000],
  ["M9", 181.360, 448.000],
  ["M9", 267.760, 448.000],
  ["M9", 8.560, 449.600],
  ["M9", 94.960, 449.600],
  ["M9", 181.360, 449.600],
  ["M9", 267.760, 449.600],
  ["M9", 8.560, 451.200],
  ["M9", 94.960, 451.200],
  ["M9", 181.360, 451.200],
  ["M9", 267.760, 451.200],
  ["M9", 8.560, 452.800],
  ["M9", 94.960, 452.800],
  ["M9", 181.360, 452.800],
  ["M9", 267.760, 452.800],
  ["M9", 8.560, 454.400],
  ["M9", 94.960, 454.400],
  ["M9", 181.360, 454.400],
  ["M9", 267.760, 454.400],
  ["M9", 8.560, 456.000],
  ["M9", 94.960, 456.000],
  ["M9", 181.360, 456.000],
  ["M9", 267.760, 456.000],
  ["M9", 8.560, 457.600],
  ["M9", 94.960, 457.600],
  ["M9", 181.360, 457.600],
  ["M9", 267.760, 457.600],
  ["M9", 8.560, 459.200],
  ["M9", 94.960, 459.200],
  ["M9", 181.360, 459.200],
  ["M9", 267.760, 459.200],
  ["M9", 8.560, 460.800],
  ["M9", 94.960, 460.800],
  ["M9", 181.360, 460.800],
  ["M9", 267.760, 460.800],
  ["M9", 51.760, 489.600],
  ["M9", 138.160, 489.600],
  ["M9", 224.560, 489.600],
  ["M9", 310.960, 489.600],
  ["M9", 51.760, 491.200],
  ["M9", 138.160, 491.200],
  ["M9", 224.560, 491.200],
  ["M9", 310.960, 491.200],
  ["M9", 51.760, 492.800],
  ["M9", 138.160, 492.800],
  ["M9", 224.560, 492.800],
  ["M9", 310.960, 492.800],
  ["M9", 51.760, 494.400],
  ["M9", 138.160, 494.400],
  ["M9", 224.560, 494.400],
  ["M9", 310.960, 494.400],
  ["M9", 51.760, 496.000],
  ["M9", 138.160, 496.000],
  ["M9", 224.560, 496.000],
  ["M9", 310.960, 496.000],
  ["M9", 51.760, 497.600],
  ["M9", 138.160, 497.600],
  ["M9", 224.560, 497.600],
  ["M9", 310.960, 497.600],
  ["M9", 51.760, 499.200],
  ["M9", 138.160, 499.200],
  ["M9", 224.560, 499.200],
  ["M9", 310.960, 499.200],
  ["M9", 51.760, 500.800],
  ["M9", 138.160, 500.800],
  ["M9", 224.560, 500.800],
  ["M9", 310.960, 500.800],
  ["M9", 51.760, 502.400],
  ["M9", 138.160, 502.400],
  ["M9", 224.560, 502.400],
  ["M9", 310.960, 502.400],
  ["M9", 51.760, 504.000],
  ["M9", 138.160, 504.000],
  ["M9", 224.560, 504.000],
  ["M9", 310.960, 504.000],
]
VSS = [
  ["M9", 49.360, 14.400],
  ["M9", 135.760, 14.400],
  ["M9", 222.160, 14.400],
  ["M9", 308.560, 14.400],
  ["M9", 394.960, 14.400],
  ["M9", 481.360, 14.400],
  ["M9", 567.760, 14.400],
  ["M9", 49.360, 16.000],
  ["M9", 135.760, 16.000],
  ["M9", 222.160, 16.000],
  ["M9", 308.560, 16.000],
  ["M9", 394.960, 16.000],
  ["M9", 481.360, 16.000],
  ["M9", 567.760, 16.000],
  ["M9", 49.360, 17.600],
  ["M9", 135.760, 17.600],
  ["M9", 222.160, 17.600],
  ["M9", 308.560, 17.600],
  ["M9", 394.960, 17.600],
  ["M9", 481.360, 17.600],
  ["M9", 567.760, 17.600],
  ["M9", 49.360, 19.200],
  ["M9", 135.760, 19.200],
  ["M9", 222.160, 19.200],
  ["M9", 308.560, 19.200],
  ["M9", 394.960, 19.200],
  ["M9", 481.360, 19.200],
  ["M9", 567.760, 19.200],
  ["M9", 49.360, 20.800],
  ["M9", 135.760, 20.800],
  ["M9", 222.160, 20.800],
  ["M9", 308.560, 20.800],
  ["M9", 394.960, 20.800],
  ["M9", 481.360, 20.800],
  ["M9", 567.760, 20.800],
  ["M9", 49.360, 22.400],
  ["M9", 135.760, 22.400],
  ["M9", 222.160, 22.400],
  ["M9", 308.560, 22.400],
  ["M9", 394.960, 22.400],
  ["M9", 481.360, 22.400],
  ["M9", 567.760, 22.400],
  ["M9", 49.360, 24.000],
  ["M9", 135.760, 24.000],
  ["M9", 222.160, 24.000],
  ["M9", 308.560, 24.000],
  ["M9", 394.960, 24.000],
  ["M9", 481.360, 24.000],
  ["M9", 567.760, 24.000],
  ["M9", 49.360, 25.600],
  ["M9", 135.760, 25.600],
  ["M9", 222.160, 25.600],
  ["M9", 308.560, 25.600],
  ["M9", 394.960, 25.600],
  ["M9", 481.360, 25.600],
  ["M9", 567.760, 25.600],
  ["M9", 49.360, 27.200],
  ["M9", 135.760, 27.200],
  ["M9", 222.160, 27.200],
  ["M9", 308.560, 27.200],
  ["M9", 394.960, 27.200],
  ["M9", 481.360, 27.200],
  ["M9", 567.760, 27.200],
  ["M9", 49.360, 28.800],
  ["M9", 135.760, 28.800],
  ["M9", 222.160, 28.800],
  ["M9", 308.560, 28.800],
  ["M9", 394.960, 28.800],
  ["M9", 481.360, 28.800],
  ["M9", 567.760, 28.800],
  ["M9", 6.160, 57.600],
  ["M9", 92.560, 57.600],
  ["M9", 178.960, 57.600],
  ["M9", 265.360, 57.600],
  ["M9", 351.760, 57.600],
  ["M9", 438.160, 57.600],
  ["M9", 524.560, 57.600],
  ["M9", 610.960, 57.600],
  ["M9", 6.160, 59.200],
  ["M9", 92.560, 59.200],
  ["M9", 178.960, 59.200],
  ["M9", 265.360, 59.200],
  ["M9", 351.760, 59.200],
  ["M9", 438.160, 59.200],
  ["M9", 524.560, 59.200],
  ["M9", 610.960, 59.200],
  ["M9", 6.160, 60.800],
  ["M9", 92.560, 60.800],
  ["M9", 178.960, 60.800],
  ["M9", 265.360, 60.800],
  ["M9", 351.760, 60.800],
  ["M9", 438.160, 60.800],
  ["M9", 524.560, 60.800],
  ["M9", 610.960, 60.800],
  ["M9", 6.160, 62.400],
  ["M9", 92.560, 62.400],
  ["M9", 178.960, 62.400],
  ["M9", 265.360, 62.400],
  ["M9", 351.760, 62.400],
  ["M9", 438.160, 62.400],
  ["M9", 524.560, 62.400],
  ["M9", 610.960, 62.400],
  ["M9", 6.160, 64.000],
  ["M9", 92.560, 64.000],
  ["M9", 178.960, 64.000],
  ["M9", 265.360, 64.000],
  ["M9", 351.760, 64.000],
  ["M9", 438.160, 64.000],
  ["M9", 524.560, 64.000],
  ["M9", 610.960, 64.000],
  ["M9", 6.160, 65.600],
  ["M9", 92.560, 65.600],
  ["M9", 178.960, 65.600],
  ["M9", 265.360, 65.600],
  ["M9", 351.760, 65.600],
  ["M9", 438.160, 65.600],
  ["M9", 524.560, 65.600],
  ["M9", 610.960, 65.600],
  ["M9", 6.160, 67.200],
  ["M9", 92.560, 67.200],
  ["M9", 178.960, 67.200],
  ["M9", 265.360, 67.200],
  ["M9", 351.760, 67.200],
  ["M9", 438.160, 67.200],
  ["M9", 524.560, 67.200],
  ["M9", 610.960, 67.200],
  ["M9", 6.160, 68.800],
  ["M9", 92.560, 68.800],
  ["M9", 178.960, 68.800],
  ["M9", 265.360, 68.800],
  ["M9", 351.760, 68.800],
  ["M9", 438.160, 68.800],
  ["M9", 524.560, 68.800],
  ["M9", 610.960, 68.800],
  ["M9", 6.160, 70.400],
  ["M9", 92.560, 70.400],
  ["M9", 178.960, 70.400],
  ["M9", 265.360, 70.400],
  ["M9", 351.760, 70.400],
  ["M9", 438.160, 70.400],
  ["M9", 524.560, 70.400],
  ["M9", 610.960, 70.400],
  ["M9", 6.160, 72.000],
  ["M9", 92.560, 72.000],
  ["M9", 178.960, 72.000],
  ["M9", 265.360, 72.000],
  ["M9", 351.760, 72.000],
  ["M9", 438.160, 72.000],
  ["M9", 524.560, 72.000],
  ["M9", 610.960, 72.000],
  ["M9", 49.360, 100.800],
  ["M9", 135.760, 100.800],
  ["M9", 222.160, 100.800],
  ["M9", 308.560, 100.800],
  ["M9", 394.960, 100.800],
  ["M9", 481.360, 100.800],
  ["M9", 567.760, 100.800],
  ["M9", 49.360, 102.400],
  ["M9", 135.760, 102.400],
  ["M9", 222.160, 102.400],
  ["M9", 308.560, 102.400],
  ["M9", 394.960, 102.400],
  ["M9", 481.360, 102.400],
  ["M9", 567.760, 102.400],
  ["M9", 49.360, 104.000],
  ["M9", 135.760, 104.000],
  ["M9", 222.160, 104.000],
  ["M9", 308.560, 104.000],
  ["M9", 394.960, 104.000],
  ["M9", 481.360, 104.000],
  ["M9", 567.760, 104.000],
  ["M9", 49.360, 105.600],
  ["M9", 135.760, 105.600],
  ["M9", 222.160, 105.600],
  ["M9", 308.560, 105.600],
  ["M9", 394.960, 105.600],
  ["M9", 481.360, 105.600],
  ["M9", 567.760, 105.600],
  ["M9", 49.360, 107.200],
  ["M9", 135.760, 107.200],
  ["M9", 222.160, 107.200],
  ["M9", 308.560, 107.200],
  ["M9", 394.960, 107.200],
  ["M9", 481.360, 107.200],
  ["M9", 567.760, 107.200],
  ["M9", 49.360, 108.800],
  ["M9", 135.760, 108.800],
  ["M9", 222.160, 108.800],
  ["M9", 308.560, 108.800],
  ["M9", 394.960, 108.800],
  ["M9", 481.360, 108.800],
  ["M9", 567.760, 108.800],
  ["M9", 49.360, 110.400],
  ["M9", 135.760, 110.400],
  ["M9", 222.160, 110.400],
  ["M9", 308.560, 110.400],
  ["M9", 394.960, 110.400],
  ["M9", 481.360, 110.400],
  ["M9", 567.760, 110.400],
  ["M9", 49.360, 112.000],
  ["M9", 135.760, 112.000],
  ["M9", 222.160, 112.000],
  ["M9", 308.560, 112.000],
  ["M9", 394.960, 112.000],
  ["M9", 481.360, 112.000],
  ["M9", 567.760, 112.000],
  ["M9", 49.360, 113.600],
  ["M9", 135.760, 113.600],
  ["M9", 222.160, 113.600],
  ["M9", 308.560, 113.600],
  ["M9", 394.960, 113.600],
  ["M9", 481.360, 113.600],
  ["M9", 567.760, 113.600],
  ["M9", 49.360, 115.200],
  ["M9", 135.760, 115.200],
  ["M9", 222.160, 115.200],
  ["M9", 308.560, 115.200],
  ["M9", 394.960, 115.200],
  ["M9", 481.360, 115.200],
  ["M9", 567.760, 115.200],
  ["M9", 6.160, 144.000],
  ["M9", 92.560, 144.000],
  ["M9", 178.960, 144.000],
  ["M9", 265.360, 144.000],
  ["M9", 351.760, 144.000],
  ["M9", 438.160, 144.000],
  ["M9", 524.560, 144.000],
  ["M9", 610.960, 144.000],
  ["M9", 6.160, 145.600],
  ["M9", 92.560, 145.600],
  ["M9", 178.960, 145.600],
  ["M9", 265.360, 145.600],
  ["M9", 351.760, 145.600],
  ["M9", 438.160, 145.600],
  ["M9", 524.560, 145.600],
  ["M9", 610.960, 145.600],
  ["M9", 6.160, 147.200],
  ["M9", 92.560, 147.200],
  ["M9", 178.960, 147.200],
  ["M9", 265.360, 147.200],
  ["M9", 351.760, 147.200],
  ["M9", 438.160, 147.200],
  ["M9", 524.560, 147.200],
  ["M9", 610.960, 147.200],
  ["M9", 6.160, 148.800],
  ["M9", 92.560, 148.800],
  ["M9", 178.960, 148.800],
  ["M9", 265.360, 148.800],
  ["M9", 351.760, 148.800],
  ["M9", 438.160, 148.800],
  ["M9", 524.560, 148.800],
  ["M9", 610.960, 148.800],
  ["M9", 6.160, 150.400],
  ["M9", 92.560, 150.400],
  ["M9", 178.960, 150.400],
  ["M9", 265.360, 150.400],
  ["M9", 351.760, 150.400],
  ["M9", 438.160, 150.400],
  ["M9", 524.560, 150.400],
  ["M9", 610.960, 150.400],
  ["M9", 6.160, 152.000],
  ["M9", 92.560, 152.000],
  ["M9", 178.960, 152.000],
  ["M9", 265.360, 152.000],
  ["M9", 351.760, 152.000],
  ["M9", 438.160, 152.000],
  ["M9", 524.560, 152.000],
  ["M9", 610.960, 152.000],
  ["M9", 6.160, 153.600],
  ["M9", 92.560, 153.600],
  ["M9", 178.960, 153.600],
  ["M9", 265.360, 153.600],
  ["M9", 351.760, 153.600],
  ["M9", 438.160, 153.600],
  ["M9", 524.560, 153.600],
  ["M9", 610.960, 153.600],
  ["M9", 6.160, 155.200],
  ["M9", 92.560, 155.200],
  ["M9", 178.960, 155.200],
  ["M9", 265.360, 155.200],
  ["M9", 351.760, 155.200],
  ["M9", 438.160, 155.200],
  ["M9", 524.560, 155.200],
  ["M9", 610.960, 155.200],
  ["M9", 6.160, 156.800],
  ["M9", 92.560, 156.800],
  ["M9", 178.960, 156.800],
  ["M9", 265.360, 156.800],
  ["M9", 351.760, 156.800],
  ["M9", 438.160, 156.800],
  ["M9", 524.560, 156.800],
  ["M9", 610.960, 156.800],
  ["M9", 6.160, 158.400],
  ["M9", 92.560, 158.400],
  ["M9", 178.960, 158.400],
  ["M9", 265.360, 158.400],
  ["M9", 351.760, 158.400],
  ["M9", 438.160, 158.400],
  ["M9", 524.560, 158.400],
  ["M9", 610.960, 158.400],
  ["M9", 49.360, 187.200],
  ["M9", 135.760, 187.200],
  ["M9", 222.160, 187.200],
  ["M9", 308.560, 187.200],
  ["M9", 394.960, 187.200],
  ["M9", 481.360, 187.200],
  ["M9", 567.760, 187.200],
  ["M9", 49.360, 188.800],
  ["M9", 135.760, 188.800],
  ["M9", 222.160, 188.800],
  ["M9", 308.560, 188.800],
  ["M9", 394.960, 188.800],
  ["M9", 481.360, 188.800],
  ["M9", 567.760, 188.800],
  ["M9", 49.360, 190.400],
  ["M9", 135.760, 190.400],
  ["M9", 222.160, 190.400],
  ["M9", 308.560, 190.400],
  ["M9", 394.960, 190.400],
  ["M9", 481.360, 190.400],
  ["M9", 567.760, 190.400],
  ["M9", 49.360, 192.000],
  ["M9", 135.760, 192.000],
  ["M9", 222.160, 192.000],
  ["M9", 308.560, 192.000],
  ["M9", 394.960, 192.000],
  ["M9", 481.360, 192.000],
  ["M9", 567.760, 192.000],
  ["M9", 49.360, 193.600],
  ["M9", 135.760, 193.600],
  ["M9", 222.160, 193.600],
  ["M9", 308.560, 193.600],
  ["M9", 394.960, 193.600],
  ["M9", 481.360, 193.600],
  ["M9", 567.760, 193.600],
  ["M9", 49.360, 195.200],
  ["M9", 135.760, 195.200],
  ["M9", 222.160, 195.200],
  ["M9", 308.560, 195.200],
  ["M9", 394.960, 195.200],
  ["M9", 481.360, 195.200],
  ["M9", 567.760, 195.200],
  ["M9", 49.360, 196.800],
  ["M9", 135.760, 196.800],
  ["M9", 222.160, 196.800],
  ["M9", 308.560, 196.800],
  ["M9", 394.960, 196.800],
  ["M9", 481.360, 196.800],
  ["M9", 567.760, 196.800],
  ["M9", 49.360, 198.400],
  ["M9", 135.760, 198.400],
  ["M9", 222.160, 198.400],
  ["M9", 308.560, 198.400],
  ["M9", 394.960, 198.400],
  ["M9", 481.360, 198.400],
  ["M9", 567.760, 198.400],
  ["M9", 49.360, 200.000],
  ["M9", 135.760, 200.000],
  ["M9", 222.160, 200.000],
  ["M9", 308.560, 200.000],
  ["M9", 394.960, 200.000],
  ["M9", 481.360, 200.000],
  ["M9", 567.760, 200.000],
  ["M9", 49.360, 201.600],
  ["M9", 135.760, 201.600],
  ["M9", 222.160, 201.600],
  ["M9", 308.560, 201.600],
  ["M9", 394.960, 201.600],
  ["M9", 481.360, 201.600],
  ["M9", 567.760, 201.600],
  ["M9", 6.160, 230.400],
  ["M9", 92.560, 230.400],
  ["M9", 178.960, 230.400],
  ["M9", 265.360, 230.400],
  ["M9", 351.760, 230.400],
  ["M9", 438.160, 230.400],
  ["M9", 524.560, 230.400],
  ["M9", 610.960, 230.400],
  ["M9", 6.160, 232.000],
  ["M9", 92.560, 232.000],
  ["M9", 178.960, 232.000],
  ["M9", 265.360, 232.000],
  ["M9", 351.760, 232.000],
  ["M9", 438.160, 232.000],
  ["M9", 524.560, 232.000],
  ["M9", 610.960, 232.000],
  ["M9", 6.160, 233.600],
  ["M9", 92.560, 233.600],
  ["M9", 178.960, 233.600],
  ["M9", 265.360, 233.600],
  ["M9", 351.760, 233.600],
  ["M9", 438.160, 233.600],
  ["M9", 524.560, 233.600],
  ["M9", 610.960, 233.600],
  ["M9", 6.160, 235.200],
  ["M9", 92.560, 235.200],
  ["M9", 178.960, 235.200],
  ["M9", 265.360, 235.200],
  ["M9", 351.760, 235.200],
  ["M9", 438.160, 235.200],
  ["M9", 524.560, 235.200],
  ["M9", 610.960, 235.200],
  ["M9", 6.160, 236.800],
  ["M9", 92.560, 236.800],
  ["M9", 178.960, 236.800],
  ["M9", 265.360, 236.800],
  ["M9", 351.760, 236.800],
  ["M9", 438.160, 236.800],
  ["M9", 524.560, 236.800],
  ["M9", 610.960, 236.800],
  ["M9", 6.160, 238.400],
  ["M9", 92.560, 238.400],
  ["M9", 178.960, 238.400],
  ["M9", 265.360, 238.400],
  ["M9", 351.760, 238.400],
  ["M9", 438.160, 238.400],
  ["M9", 524.560, 238.400],
  ["M9", 610.960, 238.400],
  ["M9", 6.160, 240.000],
  ["M9", 92.560, 240.000],
  ["M9", 178.960, 240.000],
  ["M9", 265.360, 240.000],
  ["M9", 351.760, 240.000],
  ["M9", 438.160, 240.000],
  ["M9", 524.560, 240.000],
  ["M9", 610.960, 240.000],
  ["M9", 6.160, 241.600],
  ["M9", 92.560, 241.600],
  ["M9", 178.960, 241.600],
  ["M9", 265.360, 241.600],
  ["M9", 351.760, 241.600],
  ["M9", 438.160, 241.600],
  ["M9", 524.560, 241.600],
  ["M9", 610.960, 241.600],
  ["M9", 6.160, 243.200],
  ["M9", 92.560, 243.200],
  ["M9", 178.960, 243.200],
  ["M9", 265.360, 243.200],
  ["M9", 351.760, 243.200],
  ["M9", 438.160, 243.200],
  ["M9", 524.560, 243.200],
  ["M9", 610.960, 243.200],
  ["M9", 6.160, 244.800],
  ["M9", 92.560, 244.800],
  ["M9", 178.960, 244.800],
  ["M9", 265.360, 244.800],
  ["M9", 351.760, 244.800],
  ["M9", 438.160, 244.800],
  ["M9", 524.560, 244.800],
  ["M9", 610.960, 244.800],
  ["M9", 49.360, 273.600],
  ["M9", 135.760, 273.600],
  ["M9", 222.160, 273.600],
  ["M9", 308.560, 273.600],
  ["M9", 49.360, 275.200],
  ["M9", 135.760, 275.200],
  ["M9", 222.160, 275.200],
  ["M9", 308.560, 275.200],
  ["M9", 49.360, 276.800],
  ["M9", 135.760, 276.800],
  ["M9", 222.160, 276.800],
  ["M9", 308.560, 276.800],
  ["M9", 49.360, 278.400],
  ["M9", 135.760, 278.400],
  ["M9", 222.160, 278.400],
  ["M9", 308.560, 278.400],
  ["M9", 49.360, 280.000],
  ["M9", 135.760, 280.000],
  ["M9", 222.160, 280.000],
  ["M9", 308.560, 280.000],
  ["M9", 49.360, 281.600],
  ["M9", 135.760, 281.600],
  ["M9", 222.160, 281.600],
  ["M9", 308.560, 281.600],
  ["M9", 49.360, 283.200],
  ["M9", 135.760, 283.200],
  ["M9", 222.160, 283.200],
  ["M9", 308.560, 283.200],
  ["M9", 49.360, 284.800],
  ["M9", 135.760, 284.800],
  ["M9", 222.160, 284.800],
  ["M9", 308.560, 284.800],
  ["M9", 49.360, 286.400],
  ["M9", 135.760, 286.400],
  ["M9", 222.160, 286.400],
  ["M9", 308.560, 286.400],
  ["M9", 49.360, 288.000],
  ["M9", 135.760, 288.000],
  ["M9", 222.160, 288.000],
  ["M9", 308.560, 288.000],
  ["M9", 6.160, 316.800],
  ["M9", 92.560, 316.800],
  ["M9", 178.960, 316.800],
  ["M9", 265.360, 316.800],
  ["M9", 6.160, 318.400],
  ["M9", 92.560, 318.400],
  ["M9", 178.960, 318.400],
  ["M9", 265.360, 318.400],
  ["M9", 6.160, 320.000],
  ["M9", 92.560, 320.000],
  ["M9", 178.960, 320.000],
  ["M9", 265.360, 320.000],
  ["M9", 6.160, 321.600],
  ["M9", 92.560, 321.600],
  ["M9", 178.960, 321.600],
  ["M9", 265.360, 321.600],
  ["M9", 6.160, 323.200],
  ["M9", 92.560, 323.200],
  ["M9", 178.960, 323.200],
  ["M9", 265.360, 323.200],
  ["M9", 6.160, 324.800],
  ["M9", 92.560, 324.800],
  ["M9", 178.960, 324.800],
  ["M9", 265.360, 324.800],
  ["M9", 6.160, 326.400],
  ["M9", 92.560, 326.400],
  ["M9", 178.960, 326.400],
  ["M9", 265.360, 326.400],
  ["M9", 6.160, 328.000],
  ["M9", 92.560, 328.000],
  ["M9", 178.960, 328.000],
  ["M9", 265.360, 328.000],
  ["M9", 6.160, 329.600],
  ["M9", 92.560, 329.600],
  ["M9", 178.960, 329.600],
  ["M9", 265.360, 329.600],
  ["M9", 6.160, 331.200],
  ["M9", 92.560, 331.200],
  ["M9", 178.960, 331.200],
  ["M9", 265.360, 331.200],
  ["M9", 49.360, 360.000],
  ["M9", 135.760, 360.000],
  ["M9", 222.160, 360.000],
  ["M9", 308.560, 360.000],
  ["M9", 49.360, 361.600],
  ["M9", 135.760, 361.600],
  ["M9", 222.160, 361.600],
  ["M9", 308.560, 361.600],
  ["M9", 49.360, 363.200],
  ["M9", 135.760, 363.200],
  ["M9", 222.160, 363.200],
  ["M9", 308.560, 363.200],
  ["M9", 49.360, 364.800],
  ["M9", 135.760, 364.800],
  ["M9", 222.160, 364.800],
  ["M9", 308.560, 364.800],
  ["M9", 49.360, 366.400],
  ["M9", 135.760, 366.400],
  ["M9", 222.160, 366.400],
  ["M9", 308.560, 366.400],
  ["M9", 49.360, 368.000],
  ["M9", 135.760, 368.000],
  ["M9", 222.160, 368.000],
  ["M9", 308.560, 368.000],
  ["M9", 49.360, 369.600],
  ["M9", 135.760, 369.600],
  ["M9", 222.160, 369.600],
  ["M9", 308.560, 369.600],
  ["M9", 49.360, 371.200],
  ["M9", 135.760, 371.200],
  ["M9", 222.160, 371.200],
  ["M9", 308.560, 371.200],
  ["M9", 49.360, 372.800],
  ["M9", 135.760, 372.800],
  ["M9", 222.160, 372.800],
  ["M9", 308.560, 372.800],
  ["M9", 49.360, 374.400],
  ["M9", 135.760, 374.400],
  ["M9", 222.160, 374.400],
  ["M9", 308.560, 374.400],
  ["M9", 6.160, 403.200],
  ["M9", 92.560, 403.200],
  ["M9", 178.960, 403.200],
  ["M9", 265.360, 403.200],
  ["M9", 6.160, 404.800],
  ["M9", 92.560, 404.800],
  ["M9", 178.960, 404.800],
  ["M9", 265.360, 404.800],
  ["M9", 6.160, 406.400],
  ["M9", 92.560, 406.400],
  ["M9", 178.960, 406.400],
  ["M9", 265.360, 406.400],
  ["M9", 6.160, 408.000],
  ["M9", 92.560, 408.000],
  ["M9", 178.960, 408.000],
  ["M9", 265.360, 408.000],
  ["M9", 6.160, 409.600],
  ["M9", 92.560, 409.600],
  ["M9", 178.960, 409.600],
  ["M9", 265.360, 409.600],
  ["M9", 6.160, 411.200],
  ["M9", 92.560, 411.200],
  ["M9", 178.960, 411.200],
  ["M9", 265.360, 411.200],
  ["M9", 6.160, 412.800],
  ["M9", 92.560, 412.800],
  ["M9", 178.960, 412.800],
  ["M9", 265.360, 412.800],
  ["M9", 6.160, 414.400],
  ["M9", 92.560, 414.400],
  ["M9", 178.960, 414.400],
  ["M9", 265.360, 414.400],
  ["M9", 6.160, 416.000],
  ["M9", 92.560, 416.000],
  ["M9", 178.960, 416.000],
  ["M9", 265.360, 416.000],
  ["M9", 6.160, 417.600],
  ["M9", 92.560, 417.600],
  ["M9", 178.960, 417.600],
  ["M9", 265.360, 417.600],
  ["M9", 49.360, 446.400],
  ["M9", 135.760, 446.400],
  ["M9", 222.160, 446.400],
  ["M9", 308.560, 446.400],
  ["M9", 49.360, 448.000],
  ["M9", 135.760, 448.000],
  ["M9", 222.160, 448.000],
  ["M9", 308.560, 448.000],
  ["M9", 49.360, 449.600],
  ["M9", 135.760, 449.600],
  ["M9", 222.160, 449.600],
  ["M9", 308.560, 449.600],
  ["M9", 49.360, 451.200],
  ["M9", 135.760, 451.200],
  ["M9", 222.160, 451.200],
  ["M9", 308.560, 451.200],
  ["M9", 49.360, 452.800],
  ["M9", 135.760, 452.800],
  ["M9", 222.160, 452.800],
  ["M9", 308.560, 452.800],
  ["M9", 49.360, 454.400],
  ["M9", 135.760, 454.400],
  ["M9", 222.160, 454.400],
  ["M9", 308.560, 454.400],
  ["M9", 49.360, 456.000],
  ["M9", 135.760, 456.000],
  ["M9", 222.160, 456.000],
  ["M9", 308.560, 456.000],
  ["M9", 49.360, 457.600],
  ["M9", 135.760, 457.600],
  ["M9", 222.160, 457.600],
  ["M9", 308.560, 457.600],
  ["M9", 49.360, 459.200],
  ["M9", 135.760, 459.200],
  ["M9", 222.160, 459.200],
  ["M9", 308.560, 459.200],
  ["M9", 49.360, 460.800],
  ["M9", 135.760, 460.800],
  ["M9", 222.160, 460.800],
  ["M9", 308.560, 460.800],
  ["M9", 6.160, 489.600],
  ["M9", 92.560, 489.600],
  ["M9", 178.960, 489.600],
  ["M9", 265.360, 489.600],
  ["M9", 6.160, 491.200],
  ["M9", 92.560, 491.200],
  ["M9", 178.960, 491.200],
  ["M9", 265.360, 491.200],
  ["M9", 6.160, 492.800],
  ["M9", 92.560, 492.800],
  ["M9", 178.960, 492.800],
  ["M9", 265.360, 492.800],
  ["M9", 6.160, 494.400],
  ["M9", 92.560, 494.400],
  ["M9", 178.960, 494.400],
  ["M9", 265.360, 494.400],
  ["M9", 6.160, 496.000],
  ["M9", 92.560, 496.000],
  ["M9", 178.960, 496.000],
  ["M9", 265.360, 496.000],
  ["M9", 6.160, 497.600],
  ["M9", 92.560, 497.600],
  ["M9", 178.960, 497.600],
  ["M9", 265.360, 497.600],
  ["M9", 6.160, 499.200],
  ["M9", 92.560, 499.200],
  ["M9", 178.960, 499.200],
  ["M9", 265.360, 499.200],
  ["M9", 6.160, 500.800],
  ["M9", 92.560, 500.800],
  ["M9", 178.960, 500.800],
  ["M9", 265.360, 500.800],
  ["M9", 6.160, 502.400],
  ["M9", 92.560, 502.400],
  ["M9", 178.960, 502.400],
  ["M9", 265.360, 502.400],
  ["M9", 6.160, 504.000],
  ["M9", 92.560, 504.000],
  ["M9", 178.960, 504.000],
  ["M9", 265.360, 504.000],
]
