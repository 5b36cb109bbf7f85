# 54 bumps at a 40.0 um pitch, 16.0 um pads, feed points on the M9 straps
[power]
sources.VDD = [
  ["M9", 24.076, 15.040],
  ["M9", 24.076, 18.240],
  ["M9", 24.076, 21.440],
  ["M9", 24.076, 24.640],
  ["M9", 24.076, 27.840],
  ["M9", 24.076, 95.040],
  ["M9", 24.076, 98.240],
  ["M9", 24.076, 101.440],
  ["M9", 24.076, 104.640],
  ["M9", 24.076, 107.840],
  ["M9", 24.076, 175.040],
  ["M9", 24.076, 178.240],
  ["M9", 24.076, 181.440],
  ["M9", 24.076, 184.640],
  ["M9", 24.076, 187.840],
  ["M9", 24.076, 255.040],
  ["M9", 24.076, 258.240],
  ["M9", 24.076, 261.440],
  ["M9", 24.076, 264.640],
  ["M9", 24.076, 267.840],
  ["M9", 24.076, 335.040],
  ["M9", 24.076, 338.240],
  ["M9", 24.076, 341.440],
  ["M9", 24.076, 344.640],
  ["M9", 24.076, 347.840],
  ["M9", 64.076, 55.040],
  ["M9", 64.076, 58.240],
  ["M9", 64.076, 61.440],
  ["M9", 64.076, 64.640],
  ["M9", 64.076, 67.840],
  ["M9", 64.076, 135.040],
  ["M9", 64.076, 138.240],
  ["M9", 64.076, 141.440],
  ["M9", 64.076, 144.640],
  ["M9", 64.076, 147.840],
  ["M9", 64.076, 215.040],
  ["M9", 64.076, 218.240],
  ["M9", 64.076, 221.440],
  ["M9", 64.076, 224.640],
  ["M9", 64.076, 227.840],
  ["M9", 64.076, 295.040],
  ["M9", 64.076, 298.240],
  ["M9", 64.076, 301.440],
  ["M9", 64.076, 304.640],
  ["M9", 64.076, 307.840],
  ["M9", 104.076, 15.040],
  ["M9", 104.076, 18.240],
  ["M9", 104.076, 21.440],
  ["M9", 104.076, 24.640],
  ["M9", 104.076, 27.840],
  ["M9", 104.076, 95.040],
  ["M9", 104.076, 98.240],
  ["M9", 104.076, 101.440],
  ["M9", 104.076, 104.640],
  ["M9", 104.076, 107.840],
  ["M9", 104.076, 175.040],
  ["M9", 104.076, 178.240],
  ["M9", 104.076, 181.440],
  ["M9", 104.076, 184.640],
  ["M9", 104.076, 187.840],
  ["M9", 104.076, 255.040],
  ["M9", 104.076, 258.240],
  ["M9", 104.076, 261.440],
  ["M9", 104.076, 264.640],
  ["M9", 104.076, 267.840],
  ["M9", 104.076, 335.040],
  ["M9", 104.076, 338.240],
  ["M9", 104.076, 341.440],
  ["M9", 104.076, 344.640],
  ["M9", 104.076, 347.840],
  ["M9", 144.076, 55.040],
  ["M9", 144.076, 58.240],
  ["M9", 144.076, 61.440],
  ["M9", 144.076, 64.640],
  ["M9", 144.076, 67.840],
  ["M9", 144.076, 135.040],
  ["M9", 144.076, 138.240],
  ["M9", 144.076, 141.440],
  ["M9", 144.076, 144.640],
  ["M9", 144.076, 147.840],
  ["M9", 144.076, 215.040],
  ["M9", 144.076, 218.240],
  ["M9", 144.076, 221.440],
  ["M9", 144.076, 224.640],
  ["M9", 144.076, 227.840],
  ["M9", 144.076, 295.040],
  ["M9", 144.076, 298.240],
  ["M9", 144.076, 301.440],
  ["M9", 144.076, 304.640],
  ["M9", 144.076, 307.840],
  ["M9", 184.076, 15.040],
  ["M9", 184.076, 18.240],
  ["M9", 184.076, 21.440],
  ["M9", 184.076, 24.640],
  ["M9", 184.076, 27.840],
  ["M9", 184.076, 95.040],
  ["M9", 184.076, 98.240],
  ["M9", 184.076, 101.440],
  ["M9", 184.076, 104.640],
  ["M9", 184.076, 107.840],
  ["M9", 184.076, 175.040],
  ["M9", 184.076, 178.240],
  ["M9", 184.076, 181.440],
  ["M9", 184.076, 184.640],
  ["M9", 184.076, 187.840],
  ["M9", 184.076, 255.040],
  ["M9", 184.076, 258.240],
  ["M9", 184.076, 261.440],
  ["M9", 184.076, 264.640],
  ["M9", 184.076, 267.840],
  ["M9", 184.076, 335.040],
  ["M9", 184.076, 338.240],
  ["M9", 184.076, 341.440],
  ["M9", 184.076, 344.640],
  ["M9", 184.076, 347.840],
  ["M9", 224.076, 55.040],
  ["M9", 224.076, 58.240],
  ["M9", 224.076, 61.440],
  ["M9", 224.076, 64.640],
  ["M9", 224.076, 67.840],
  ["M9", 224.076, 135.040],
  ["M9", 224.076, 138.240],
  ["M9", 224.076, 141.440],
  ["M9", 224.076, 144.640],
  ["M9", 224.076, 147.840],
  ["M9", 224.076, 215.040],
  ["M9", 224.076, 218.240],
  ["M9", 224.076, 221.440],
  ["M9", 224.076, 224.640],
  ["M9", 224.076, 227.840],
  ["M9", 224.076, 295.040],
  ["M9", 224.076, 298.240],
  ["M9", 224.076, 301.440],
  ["M9", 224.076, 304.640],
  ["M9", 224.076, 307.840],
]
sources.VSS = [
  ["M9", 29.076, 55.040],
  ["M9", 29.076, 58.240],
  ["M9", 29.076, 61.440],
  ["M9", 29.076, 64.640],
  ["M9", 29.076, 67.840],
  ["M9", 29.076, 135.040],
  ["M9", 29.076, 138.240],
  ["M9", 29.076, 141.440],
  ["M9", 29.076, 144.640],
  ["M9", 29.076, 147.840],
  ["M9", 29.076, 215.040],
  ["M9", 29.076, 218.240],
  ["M9", 29.076, 221.440],
  ["M9", 29.076, 224.640],
  ["M9", 29.076, 227.840],
  ["M9", 29.076, 295.040],
  ["M9", 29.076, 298.240],
  ["M9", 29.076, 301.440],
  ["M9", 29.076, 304.640],
  ["M9", 29.076, 307.840],
  ["M9", 69.076, 15.040],
  ["M9", 69.076, 18.240],
  ["M9", 69.076, 21.440],
  ["M9", 69.076, 24.640],
  ["M9", 69.076, 27.840],
  ["M9", 69.076, 95.040],
  ["M9", 69.076, 98.240],
  ["M9", 69.076, 101.440],
  ["M9", 69.076, 104.640],
  ["M9", 69.076, 107.840],
  ["M9", 69.076, 175.040],
  ["M9", 69.076, 178.240],
  ["M9", 69.076, 181.440],
  ["M9", 69.076, 184.640],
  ["M9", 69.076, 187.840],
  ["M9", 69.076, 255.040],
  ["M9", 69.076, 258.240],
  ["M9", 69.076, 261.440],
  ["M9", 69.076, 264.640],
  ["M9", 69.076, 267.840],
  ["M9", 69.076, 335.040],
  ["M9", 69.076, 338.240],
  ["M9", 69.076, 341.440],
  ["M9", 69.076, 344.640],
  ["M9", 69.076, 347.840],
  ["M9", 109.076, 55.040],
  ["M9", 109.076, 58.240],
  ["M9", 109.076, 61.440],
  ["M9", 109.076, 64.640],
  ["M9", 109.076, 67.840],
  ["M9", 109.076, 135.040],
  ["M9", 109.076, 138.240],
  ["M9", 109.076, 141.440],
  ["M9", 109.076, 144.640],
  ["M9", 109.076, 147.840],
  ["M9", 109.076, 215.040],
  ["M9", 109.076, 218.240],
  ["M9", 109.076, 221.440],
  ["M9", 109.076, 224.640],
  ["M9", 109.076, 227.840],
  ["M9", 109.076, 295.040],
  ["M9", 109.076, 298.240],
  ["M9", 109.076, 301.440],
  ["M9", 109.076, 304.640],
  ["M9", 109.076, 307.840],
  ["M9", 149.076, 15.040],
  ["M9", 149.076, 18.240],
  ["M9", 149.076, 21.440],
  ["M9", 149.076, 24.640],
  ["M9", 149.076, 27.840],
  ["M9", 149.076, 95.040],
  ["M9", 149.076, 98.240],
  ["M9", 149.076, 101.440],
  ["M9", 149.076, 104.640],
  ["M9", 149.076, 107.840],
  ["M9", 149.076, 175.040],
  ["M9", 149.076, 178.240],
  ["M9", 149.076, 181.440],
  ["M9", 149.076, 184.640],
  ["M9", 149.076, 187.840],
  ["M9", 149.076, 255.040],
  ["M9", 149.076, 258.240],
  ["M9", 149.076, 261.440],
  ["M9", 149.076, 264.640],
  ["M9", 149.076, 267.840],
  ["M9", 149.076, 335.040],
  ["M9", 149.076, 338.240],
  ["M9", 149.076, 341.440],
  ["M9", 149.076, 344.640],
  ["M9", 149.076, 347.840],
  ["M9", 189.076, 55.040],
  ["M9", 189.076, 58.240],
  ["M9", 189.076, 61.440],
  ["M9", 189.076, 64.640],
  ["M9", 189.076, 67.840],
  ["M9", 189.076, 135.040],
  ["M9", 189.076, 138.240],
  ["M9", 189.076, 141.440],
  ["M9", 189.076, 144.640],
  ["M9", 189.076, 147.840],
  ["M9", 189.076, 215.040],
  ["M9", 189.076, 218.240],
  ["M9", 189.076, 221.440],
  ["M9", 189.076, 224.640],
  ["M9", 189.076, 227.840],
  ["M9", 189.076, 295.040],
  ["M9", 189.076, 298.240],
  ["M9", 189.076, 301.440],
  ["M9", 189.076, 304.640],
  ["M9", 189.076, 307.840],
  ["M9", 229.076, 15.040],
  ["M9", 229.076, 18.240],
  ["M9", 229.076, 21.440],
  ["M9", 229.076, 24.640],
  ["M9", 229.076, 27.840],
  ["M9", 229.076, 95.040],
  ["M9", 229.076, 98.240],
  ["M9", 229.076, 101.440],
  ["M9", 229.076, 104.640],
  ["M9", 229.076, 107.840],
  ["M9", 229.076, 175.040],
  ["M9", 229.076, 178.240],
  ["M9", 229.076, 181.440],
  ["M9", 229.076, 184.640],
  ["M9", 229.076, 187.840],
  ["M9", 229.076, 255.040],
  ["M9", 229.076, 258.240],
  ["M9", 229.076, 261.440],
  ["M9", 229.076, 264.640],
  ["M9", 229.076, 267.840],
  ["M9", 229.076, 335.040],
  ["M9", 229.076, 338.240],
  ["M9", 229.076, 341.440],
  ["M9", 229.076, 344.640],
  ["M9", 229.076, 347.840],
]
