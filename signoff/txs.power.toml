# bumps on a 50 um pitch for each rail, four points along the M9 straps under each 16 um pad
# (written by flow/txs/bumps.tcl from the floorplan's grid)
[power]
sources.VDD = [
  ["M9", 19.410, 8.660],
  ["M9", 19.410, 12.660],
  ["M9", 19.410, 16.660],
  ["M9", 19.410, 20.660],
  ["M9", 6.910, 8.660],
  ["M9", 6.910, 12.660],
  ["M9", 6.910, 16.660],
  ["M9", 6.910, 20.660],
  ["M9", 19.410, 58.660],
  ["M9", 19.410, 62.660],
  ["M9", 19.410, 66.660],
  ["M9", 19.410, 70.660],
  ["M9", 6.910, 58.660],
  ["M9", 6.910, 62.660],
  ["M9", 6.910, 66.660],
  ["M9", 6.910, 70.660],
  ["M9", 19.410, 108.660],
  ["M9", 19.410, 112.660],
  ["M9", 19.410, 116.660],
  ["M9", 19.410, 120.660],
  ["M9", 6.910, 108.660],
  ["M9", 6.910, 112.660],
  ["M9", 6.910, 116.660],
  ["M9", 6.910, 120.660],
  ["M9", 69.410, 8.660],
  ["M9", 69.410, 12.660],
  ["M9", 69.410, 16.660],
  ["M9", 69.410, 20.660],
  ["M9", 56.910, 8.660],
  ["M9", 56.910, 12.660],
  ["M9", 56.910, 16.660],
  ["M9", 56.910, 20.660],
  ["M9", 69.410, 58.660],
  ["M9", 69.410, 62.660],
  ["M9", 69.410, 66.660],
  ["M9", 69.410, 70.660],
  ["M9", 56.910, 58.660],
  ["M9", 56.910, 62.660],
  ["M9", 56.910, 66.660],
  ["M9", 56.910, 70.660],
  ["M9", 69.410, 108.660],
  ["M9", 69.410, 112.660],
  ["M9", 69.410, 116.660],
  ["M9", 69.410, 120.660],
  ["M9", 56.910, 108.660],
  ["M9", 56.910, 112.660],
  ["M9", 56.910, 116.660],
  ["M9", 56.910, 120.660],
  ["M9", 119.410, 8.660],
  ["M9", 119.410, 12.660],
  ["M9", 119.410, 16.660],
  ["M9", 119.410, 20.660],
  ["M9", 106.910, 8.660],
  ["M9", 106.910, 12.660],
  ["M9", 106.910, 16.660],
  ["M9", 106.910, 20.660],
  ["M9", 119.410, 58.660],
  ["M9", 119.410, 62.660],
  ["M9", 119.410, 66.660],
  ["M9", 119.410, 70.660],
  ["M9", 106.910, 58.660],
  ["M9", 106.910, 62.660],
  ["M9", 106.910, 66.660],
  ["M9", 106.910, 70.660],
  ["M9", 119.410, 108.660],
  ["M9", 119.410, 112.660],
  ["M9", 119.410, 116.660],
  ["M9", 119.410, 120.660],
  ["M9", 106.910, 108.660],
  ["M9", 106.910, 112.660],
  ["M9", 106.910, 116.660],
  ["M9", 106.910, 120.660],
  ["M9", 169.410, 8.660],
  ["M9", 169.410, 12.660],
  ["M9", 169.410, 16.660],
  ["M9", 169.410, 20.660],
  ["M9", 156.910, 8.660],
  ["M9", 156.910, 12.660],
  ["M9", 156.910, 16.660],
  ["M9", 156.910, 20.660],
  ["M9", 169.410, 58.660],
  ["M9", 169.410, 62.660],
  ["M9", 169.410, 66.660],
  ["M9", 169.410, 70.660],
  ["M9", 156.910, 58.660],
  ["M9", 156.910, 62.660],
  ["M9", 156.910, 66.660],
  ["M9", 156.910, 70.660],
  ["M9", 169.410, 108.660],
  ["M9", 169.410, 112.660],
  ["M9", 169.410, 116.660],
  ["M9", 169.410, 120.660],
  ["M9", 156.910, 108.660],
  ["M9", 156.910, 112.660],
  ["M9", 156.910, 116.660],
  ["M9", 156.910, 120.660],
  ["M9", 219.410, 8.660],
  ["M9", 219.410, 12.660],
  ["M9", 219.410, 16.660],
  ["M9", 219.410, 20.660],
  ["M9", 206.910, 8.660],
  ["M9", 206.910, 12.660],
  ["M9", 206.910, 16.660],
  ["M9", 206.910, 20.660],
  ["M9", 219.410, 58.660],
  ["M9", 219.410, 62.660],
  ["M9", 219.410, 66.660],
  ["M9", 219.410, 70.660],
  ["M9", 206.910, 58.660],
  ["M9", 206.910, 62.660],
  ["M9", 206.910, 66.660],
  ["M9", 206.910, 70.660],
  ["M9", 219.410, 108.660],
  ["M9", 219.410, 112.660],
  ["M9", 219.410, 116.660],
  ["M9", 219.410, 120.660],
  ["M9", 206.910, 108.660],
  ["M9", 206.910, 112.660],
  ["M9", 206.910, 116.660],
  ["M9", 206.910, 120.660],
]
sources.VSS = [
  ["M9", 47.410, 33.660],
  ["M9", 47.410, 37.660],
  ["M9", 47.410, 41.660],
  ["M9", 47.410, 45.660],
  ["M9", 34.910, 33.660],
  ["M9", 34.910, 37.660],
  ["M9", 34.910, 41.660],
  ["M9", 34.910, 45.660],
  ["M9", 47.410, 83.660],
  ["M9", 47.410, 87.660],
  ["M9", 47.410, 91.660],
  ["M9", 47.410, 95.660],
  ["M9", 34.910, 83.660],
  ["M9", 34.910, 87.660],
  ["M9", 34.910, 91.660],
  ["M9", 34.910, 95.660],
  ["M9", 47.410, 133.660],
  ["M9", 47.410, 137.660],
  ["M9", 47.410, 141.660],
  ["M9", 47.410, 145.660],
  ["M9", 34.910, 133.660],
  ["M9", 34.910, 137.660],
  ["M9", 34.910, 141.660],
  ["M9", 34.910, 145.660],
  ["M9", 97.410, 33.660],
  ["M9", 97.410, 37.660],
  ["M9", 97.410, 41.660],
  ["M9", 97.410, 45.660],
  ["M9", 84.910, 33.660],
  ["M9", 84.910, 37.660],
  ["M9", 84.910, 41.660],
  ["M9", 84.910, 45.660],
  ["M9", 97.410, 83.660],
  ["M9", 97.410, 87.660],
  ["M9", 97.410, 91.660],
  ["M9", 97.410, 95.660],
  ["M9", 84.910, 83.660],
  ["M9", 84.910, 87.660],
  ["M9", 84.910, 91.660],
  ["M9", 84.910, 95.660],
  ["M9", 97.410, 133.660],
  ["M9", 97.410, 137.660],
  ["M9", 97.410, 141.660],
  ["M9", 97.410, 145.660],
  ["M9", 84.910, 133.660],
  ["M9", 84.910, 137.660],
  ["M9", 84.910, 141.660],
  ["M9", 84.910, 145.660],
  ["M9", 147.410, 33.660],
  ["M9", 147.410, 37.660],
  ["M9", 147.410, 41.660],
  ["M9", 147.410, 45.660],
  ["M9", 134.910, 33.660],
  ["M9", 134.910, 37.660],
  ["M9", 134.910, 41.660],
  ["M9", 134.910, 45.660],
  ["M9", 147.410, 83.660],
  ["M9", 147.410, 87.660],
  ["M9", 147.410, 91.660],
  ["M9", 147.410, 95.660],
  ["M9", 134.910, 83.660],
  ["M9", 134.910, 87.660],
  ["M9", 134.910, 91.660],
  ["M9", 134.910, 95.660],
  ["M9", 147.410, 133.660],
  ["M9", 147.410, 137.660],
  ["M9", 147.410, 141.660],
  ["M9", 147.410, 145.660],
  ["M9", 134.910, 133.660],
  ["M9", 134.910, 137.660],
  ["M9", 134.910, 141.660],
  ["M9", 134.910, 145.660],
  ["M9", 197.410, 33.660],
  ["M9", 197.410, 37.660],
  ["M9", 197.410, 41.660],
  ["M9", 197.410, 45.660],
  ["M9", 184.910, 33.660],
  ["M9", 184.910, 37.660],
  ["M9", 184.910, 41.660],
  ["M9", 184.910, 45.660],
  ["M9", 197.410, 83.660],
  ["M9", 197.410, 87.660],
  ["M9", 197.410, 91.660],
  ["M9", 197.410, 95.660],
  ["M9", 184.910, 83.660],
  ["M9", 184.910, 87.660],
  ["M9", 184.910, 91.660],
  ["M9", 184.910, 95.660],
  ["M9", 197.410, 133.660],
  ["M9", 197.410, 137.660],
  ["M9", 197.410, 141.660],
  ["M9", 197.410, 145.660],
  ["M9", 184.910, 133.660],
  ["M9", 184.910, 137.660],
  ["M9", 184.910, 141.660],
  ["M9", 184.910, 145.660],
  ["M9", 234.910, 33.660],
  ["M9", 234.910, 37.660],
  ["M9", 234.910, 41.660],
  ["M9", 234.910, 45.660],
  ["M9", 234.910, 83.660],
  ["M9", 234.910, 87.660],
  ["M9", 234.910, 91.660],
  ["M9", 234.910, 95.660],
  ["M9", 234.910, 133.660],
  ["M9", 234.910, 137.660],
  ["M9", 234.910, 141.660],
  ["M9", 234.910, 145.660],
]
