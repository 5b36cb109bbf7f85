# 54 bumps at a 40.0 um pitch, 16.0 um pads, feed points on the M9 straps
[power]
sources.VDD = [
  ["M9", 32.576, 15.040],
  ["M9", 32.576, 18.240],
  ["M9", 32.576, 21.440],
  ["M9", 32.576, 24.640],
  ["M9", 32.576, 27.840],
  ["M9", 24.576, 15.040],
  ["M9", 24.576, 18.240],
  ["M9", 24.576, 21.440],
  ["M9", 24.576, 24.640],
  ["M9", 24.576, 27.840],
  ["M9", 32.576, 95.040],
  ["M9", 32.576, 98.240],
  ["M9", 32.576, 101.440],
  ["M9", 32.576, 104.640],
  ["M9", 32.576, 107.840],
  ["M9", 24.576, 95.040],
  ["M9", 24.576, 98.240],
  ["M9", 24.576, 101.440],
  ["M9", 24.576, 104.640],
  ["M9", 24.576, 107.840],
  ["M9", 32.576, 175.040],
  ["M9", 32.576, 178.240],
  ["M9", 32.576, 181.440],
  ["M9", 32.576, 184.640],
  ["M9", 32.576, 187.840],
  ["M9", 24.576, 175.040],
  ["M9", 24.576, 178.240],
  ["M9", 24.576, 181.440],
  ["M9", 24.576, 184.640],
  ["M9", 24.576, 187.840],
  ["M9", 32.576, 255.040],
  ["M9", 32.576, 258.240],
  ["M9", 32.576, 261.440],
  ["M9", 32.576, 264.640],
  ["M9", 32.576, 267.840],
  ["M9", 24.576, 255.040],
  ["M9", 24.576, 258.240],
  ["M9", 24.576, 261.440],
  ["M9", 24.576, 264.640],
  ["M9", 24.576, 267.840],
  ["M9", 32.576, 335.040],
  ["M9", 32.576, 338.240],
  ["M9", 32.576, 341.440],
  ["M9", 32.576, 344.640],
  ["M9", 32.576, 347.840],
  ["M9", 24.576, 335.040],
  ["M9", 24.576, 338.240],
  ["M9", 24.576, 341.440],
  ["M9", 24.576, 344.640],
  ["M9", 24.576, 347.840],
  ["M9", 72.576, 55.040],
  ["M9", 72.576, 58.240],
  ["M9", 72.576, 61.440],
  ["M9", 72.576, 64.640],
  ["M9", 72.576, 67.840],
  ["M9", 64.576, 55.040],
  ["M9", 64.576, 58.240],
  ["M9", 64.576, 61.440],
  ["M9", 64.576, 64.640],
  ["M9", 64.576, 67.840],
  ["M9", 72.576, 135.040],
  ["M9", 72.576, 138.240],
  ["M9", 72.576, 141.440],
  ["M9", 72.576, 144.640],
  ["M9", 72.576, 147.840],
  ["M9", 64.576, 135.040],
  ["M9", 64.576, 138.240],
  ["M9", 64.576, 141.440],
  ["M9", 64.576, 144.640],
  ["M9", 64.576, 147.840],
  ["M9", 72.576, 215.040],
  ["M9", 72.576, 218.240],
  ["M9", 72.576, 221.440],
  ["M9", 72.576, 224.640],
  ["M9", 72.576, 227.840],
  ["M9", 64.576, 215.040],
  ["M9", 64.576, 218.240],
  ["M9", 64.576, 221.440],
  ["M9", 64.576, 224.640],
  ["M9", 64.576, 227.840],
  ["M9", 72.576, 295.040],
  ["M9", 72.576, 298.240],
  ["M9", 72.576, 301.440],
  ["M9", 72.576, 304.640],
  ["M9", 72.576, 307.840],
  ["M9", 64.576, 295.040],
  ["M9", 64.576, 298.240],
  ["M9", 64.576, 301.440],
  ["M9", 64.576, 304.640],
  ["M9", 64.576, 307.840],
  ["M9", 112.576, 15.040],
  ["M9", 112.576, 18.240],
  ["M9", 112.576, 21.440],
  ["M9", 112.576, 24.640],
  ["M9", 112.576, 27.840],
  ["M9", 104.576, 15.040],
  ["M9", 104.576, 18.240],
  ["M9", 104.576, 21.440],
  ["M9", 104.576, 24.640],
  ["M9", 104.576, 27.840],
  ["M9", 112.576, 95.040],
  ["M9", 112.576, 98.240],
  ["M9", 112.576, 101.440],
  ["M9", 112.576, 104.640],
  ["M9", 112.576, 107.840],
  ["M9", 104.576, 95.040],
  ["M9", 104.576, 98.240],
  ["M9", 104.576, 101.440],
  ["M9", 104.576, 104.640],
  ["M9", 104.576, 107.840],
  ["M9", 112.576, 175.040],
  ["M9", 112.576, 178.240],
  ["M9", 112.576, 181.440],
  ["M9", 112.576, 184.640],
  ["M9", 112.576, 187.840],
  ["M9", 104.576, 175.040],
  ["M9", 104.576, 178.240],
  ["M9", 104.576, 181.440],
  ["M9", 104.576, 184.640],
  ["M9", 104.576, 187.840],
  ["M9", 112.576, 255.040],
  ["M9", 112.576, 258.240],
  ["M9", 112.576, 261.440],
  ["M9", 112.576, 264.640],
  ["M9", 112.576, 267.840],
  ["M9", 104.576, 255.040],
  ["M9", 104.576, 258.240],
  ["M9", 104.576, 261.440],
  ["M9", 104.576, 264.640],
  ["M9", 104.576, 267.840],
  ["M9", 112.576, 335.040],
  ["M9", 112.576, 338.240],
  ["M9", 112.576, 341.440],
  ["M9", 112.576, 344.640],
  ["M9", 112.576, 347.840],
  ["M9", 104.576, 335.040],
  ["M9", 104.576, 338.240],
  ["M9", 104.576, 341.440],
  ["M9", 104.576, 344.640],
  ["M9", 104.576, 347.840],
  ["M9", 152.576, 55.040],
  ["M9", 152.576, 58.240],
  ["M9", 152.576, 61.440],
  ["M9", 152.576, 64.640],
  ["M9", 152.576, 67.840],
  ["M9", 144.576, 55.040],
  ["M9", 144.576, 58.240],
  ["M9", 144.576, 61.440],
  ["M9", 144.576, 64.640],
  ["M9", 144.576, 67.840],
  ["M9", 152.576, 135.040],
  ["M9", 152.576, 138.240],
  ["M9", 152.576, 141.440],
  ["M9", 152.576, 144.640],
  ["M9", 152.576, 147.840],
  ["M9", 144.576, 135.040],
  ["M9", 144.576, 138.240],
  ["M9", 144.576, 141.440],
  ["M9", 144.576, 144.640],
  ["M9", 144.576, 147.840],
  ["M9", 152.576, 215.040],
  ["M9", 152.576, 218.240],
  ["M9", 152.576, 221.440],
  ["M9", 152.576, 224.640],
  ["M9", 152.576, 227.840],
  ["M9", 144.576, 215.040],
  ["M9", 144.576, 218.240],
  ["M9", 144.576, 221.440],
  ["M9", 144.576, 224.640],
  ["M9", 144.576, 227.840],
  ["M9", 152.576, 295.040],
  ["M9", 152.576, 298.240],
  ["M9", 152.576, 301.440],
  ["M9", 152.576, 304.640],
  ["M9", 152.576, 307.840],
  ["M9", 144.576, 295.040],
  ["M9", 144.576, 298.240],
  ["M9", 144.576, 301.440],
  ["M9", 144.576, 304.640],
  ["M9", 144.576, 307.840],
  ["M9", 192.576, 15.040],
  ["M9", 192.576, 18.240],
  ["M9", 192.576, 21.440],
  ["M9", 192.576, 24.640],
  ["M9", 192.576, 27.840],
  ["M9", 184.576, 15.040],
  ["M9", 184.576, 18.240],
  ["M9", 184.576, 21.440],
  ["M9", 184.576, 24.640],
  ["M9", 184.576, 27.840],
  ["M9", 192.576, 95.040],
  ["M9", 192.576, 98.240],
  ["M9", 192.576, 101.440],
  ["M9", 192.576, 104.640],
  ["M9", 192.576, 107.840],
  ["M9", 184.576, 95.040],
  ["M9", 184.576, 98.240],
  ["M9", 184.576, 101.440],
  ["M9", 184.576, 104.640],
  ["M9", 184.576, 107.840],
  ["M9", 192.576, 175.040],
  ["M9", 192.576, 178.240],
  ["M9", 192.576, 181.440],
  ["M9", 192.576, 184.640],
  ["M9", 192.576, 187.840],
  ["M9", 184.576, 175.040],
  ["M9", 184.576, 178.240],
  ["M9", 184.576, 181.440],
  ["M9", 184.576, 184.640],
  ["M9", 184.576, 187.840],
  ["M9", 192.576, 255.040],
  ["M9", 192.576, 258.240],
  ["M9", 192.576, 261.440],
  ["M9", 192.576, 264.640],
  ["M9", 192.576, 267.840],
  ["M9", 184.576, 255.040],
  ["M9", 184.576, 258.240],
  ["M9", 184.576, 261.440],
  ["M9", 184.576, 264.640],
  ["M9", 184.576, 267.840],
  ["M9", 192.576, 335.040],
  ["M9", 192.576, 338.240],
  ["M9", 192.576, 341.440],
  ["M9", 192.576, 344.640],
  ["M9", 192.576, 347.840],
  ["M9", 184.576, 335.040],
  ["M9", 184.576, 338.240],
  ["M9", 184.576, 341.440],
  ["M9", 184.576, 344.640],
  ["M9", 184.576, 347.840],
  ["M9", 232.576, 55.040],
  ["M9", 232.576, 58.240],
  ["M9", 232.576, 61.440],
  ["M9", 232.576, 64.640],
  ["M9", 232.576, 67.840],
  ["M9", 224.576, 55.040],
  ["M9", 224.576, 58.240],
  ["M9", 224.576, 61.440],
  ["M9", 224.576, 64.640],
  ["M9", 224.576, 67.840],
  ["M9", 232.576, 135.040],
  ["M9", 232.576, 138.240],
  ["M9", 232.576, 141.440],
  ["M9", 232.576, 144.640],
  ["M9", 232.576, 147.840],
  ["M9", 224.576, 135.040],
  ["M9", 224.576, 138.240],
  ["M9", 224.576, 141.440],
  ["M9", 224.576, 144.640],
  ["M9", 224.576, 147.840],
  ["M9", 232.576, 215.040],
  ["M9", 232.576, 218.240],
  ["M9", 232.576, 221.440],
  ["M9", 232.576, 224.640],
  ["M9", 232.576, 227.840],
  ["M9", 224.576, 215.040],
  ["M9", 224.576, 218.240],
  ["M9", 224.576, 221.440],
  ["M9", 224.576, 224.640],
  ["M9", 224.576, 227.840],
  ["M9", 232.576, 295.040],
  ["M9", 232.576, 298.240],
  ["M9", 232.576, 301.440],
  ["M9", 232.576, 304.640],
  ["M9", 232.576, 307.840],
  ["M9", 224.576, 295.040],
  ["M9", 224.576, 298.240],
  ["M9", 224.576, 301.440],
  ["M9", 224.576, 304.640],
  ["M9", 224.576, 307.840],
]
sources.VSS = [
  ["M9", 28.576, 55.040],
  ["M9", 28.576, 58.240],
  ["M9", 28.576, 61.440],
  ["M9", 28.576, 64.640],
  ["M9", 28.576, 67.840],
  ["M9", 20.576, 55.040],
  ["M9", 20.576, 58.240],
  ["M9", 20.576, 61.440],
  ["M9", 20.576, 64.640],
  ["M9", 20.576, 67.840],
  ["M9", 28.576, 135.040],
  ["M9", 28.576, 138.240],
  ["M9", 28.576, 141.440],
  ["M9", 28.576, 144.640],
  ["M9", 28.576, 147.840],
  ["M9", 20.576, 135.040],
  ["M9", 20.576, 138.240],
  ["M9", 20.576, 141.440],
  ["M9", 20.576, 144.640],
  ["M9", 20.576, 147.840],
  ["M9", 28.576, 215.040],
  ["M9", 28.576, 218.240],
  ["M9", 28.576, 221.440],
  ["M9", 28.576, 224.640],
  ["M9", 28.576, 227.840],
  ["M9", 20.576, 215.040],
  ["M9", 20.576, 218.240],
  ["M9", 20.576, 221.440],
  ["M9", 20.576, 224.640],
  ["M9", 20.576, 227.840],
  ["M9", 28.576, 295.040],
  ["M9", 28.576, 298.240],
  ["M9", 28.576, 301.440],
  ["M9", 28.576, 304.640],
  ["M9", 28.576, 307.840],
  ["M9", 20.576, 295.040],
  ["M9", 20.576, 298.240],
  ["M9", 20.576, 301.440],
  ["M9", 20.576, 304.640],
  ["M9", 20.576, 307.840],
  ["M9", 68.576, 15.040],
  ["M9", 68.576, 18.240],
  ["M9", 68.576, 21.440],
  ["M9", 68.576, 24.640],
  ["M9", 68.576, 27.840],
  ["M9", 60.576, 15.040],
  ["M9", 60.576, 18.240],
  ["M9", 60.576, 21.440],
  ["M9", 60.576, 24.640],
  ["M9", 60.576, 27.840],
  ["M9", 68.576, 95.040],
  ["M9", 68.576, 98.240],
  ["M9", 68.576, 101.440],
  ["M9", 68.576, 104.640],
  ["M9", 68.576, 107.840],
  ["M9", 60.576, 95.040],
  ["M9", 60.576, 98.240],
  ["M9", 60.576, 101.440],
  ["M9", 60.576, 104.640],
  ["M9", 60.576, 107.840],
  ["M9", 68.576, 175.040],
  ["M9", 68.576, 178.240],
  ["M9", 68.576, 181.440],
  ["M9", 68.576, 184.640],
  ["M9", 68.576, 187.840],
  ["M9", 60.576, 175.040],
  ["M9", 60.576, 178.240],
  ["M9", 60.576, 181.440],
  ["M9", 60.576, 184.640],
  ["M9", 60.576, 187.840],
  ["M9", 68.576, 255.040],
  ["M9", 68.576, 258.240],
  ["M9", 68.576, 261.440],
  ["M9", 68.576, 264.640],
  ["M9", 68.576, 267.840],
  ["M9", 60.576, 255.040],
  ["M9", 60.576, 258.240],
  ["M9", 60.576, 261.440],
  ["M9", 60.576, 264.640],
  ["M9", 60.576, 267.840],
  ["M9", 68.576, 335.040],
  ["M9", 68.576, 338.240],
  ["M9", 68.576, 341.440],
  ["M9", 68.576, 344.640],
  ["M9", 68.576, 347.840],
  ["M9", 60.576, 335.040],
  ["M9", 60.576, 338.240],
  ["M9", 60.576, 341.440],
  ["M9", 60.576, 344.640],
  ["M9", 60.576, 347.840],
  ["M9", 108.576, 55.040],
  ["M9", 108.576, 58.240],
  ["M9", 108.576, 61.440],
  ["M9", 108.576, 64.640],
  ["M9", 108.576, 67.840],
  ["M9", 100.576, 55.040],
  ["M9", 100.576, 58.240],
  ["M9", 100.576, 61.440],
  ["M9", 100.576, 64.640],
  ["M9", 100.576, 67.840],
  ["M9", 108.576, 135.040],
  ["M9", 108.576, 138.240],
  ["M9", 108.576, 141.440],
  ["M9", 108.576, 144.640],
  ["M9", 108.576, 147.840],
  ["M9", 100.576, 135.040],
  ["M9", 100.576, 138.240],
  ["M9", 100.576, 141.440],
  ["M9", 100.576, 144.640],
  ["M9", 100.576, 147.840],
  ["M9", 108.576, 215.040],
  ["M9", 108.576, 218.240],
  ["M9", 108.576, 221.440],
  ["M9", 108.576, 224.640],
  ["M9", 108.576, 227.840],
  ["M9", 100.576, 215.040],
  ["M9", 100.576, 218.240],
  ["M9", 100.576, 221.440],
  ["M9", 100.576, 224.640],
  ["M9", 100.576, 227.840],
  ["M9", 108.576, 295.040],
  ["M9", 108.576, 298.240],
  ["M9", 108.576, 301.440],
  ["M9", 108.576, 304.640],
  ["M9", 108.576, 307.840],
  ["M9", 100.576, 295.040],
  ["M9", 100.576, 298.240],
  ["M9", 100.576, 301.440],
  ["M9", 100.576, 304.640],
  ["M9", 100.576, 307.840],
  ["M9", 148.576, 15.040],
  ["M9", 148.576, 18.240],
  ["M9", 148.576, 21.440],
  ["M9", 148.576, 24.640],
  ["M9", 148.576, 27.840],
  ["M9", 140.576, 15.040],
  ["M9", 140.576, 18.240],
  ["M9", 140.576, 21.440],
  ["M9", 140.576, 24.640],
  ["M9", 140.576, 27.840],
  ["M9", 148.576, 95.040],
  ["M9", 148.576, 98.240],
  ["M9", 148.576, 101.440],
  ["M9", 148.576, 104.640],
  ["M9", 148.576, 107.840],
  ["M9", 140.576, 95.040],
  ["M9", 140.576, 98.240],
  ["M9", 140.576, 101.440],
  ["M9", 140.576, 104.640],
  ["M9", 140.576, 107.840],
  ["M9", 148.576, 175.040],
  ["M9", 148.576, 178.240],
  ["M9", 148.576, 181.440],
  ["M9", 148.576, 184.640],
  ["M9", 148.576, 187.840],
  ["M9", 140.576, 175.040],
  ["M9", 140.576, 178.240],
  ["M9", 140.576, 181.440],
  ["M9", 140.576, 184.640],
  ["M9", 140.576, 187.840],
  ["M9", 148.576, 255.040],
  ["M9", 148.576, 258.240],
  ["M9", 148.576, 261.440],
  ["M9", 148.576, 264.640],
  ["M9", 148.576, 267.840],
  ["M9", 140.576, 255.040],
  ["M9", 140.576, 258.240],
  ["M9", 140.576, 261.440],
  ["M9", 140.576, 264.640],
  ["M9", 140.576, 267.840],
  ["M9", 148.576, 335.040],
  ["M9", 148.576, 338.240],
  ["M9", 148.576, 341.440],
  ["M9", 148.576, 344.640],
  ["M9", 148.576, 347.840],
  ["M9", 140.576, 335.040],
  ["M9", 140.576, 338.240],
  ["M9", 140.576, 341.440],
  ["M9", 140.576, 344.640],
  ["M9", 140.576, 347.840],
  ["M9", 188.576, 55.040],
  ["M9", 188.576, 58.240],
  ["M9", 188.576, 61.440],
  ["M9", 188.576, 64.640],
  ["M9", 188.576, 67.840],
  ["M9", 180.576, 55.040],
  ["M9", 180.576, 58.240],
  ["M9", 180.576, 61.440],
  ["M9", 180.576, 64.640],
  ["M9", 180.576, 67.840],
  ["M9", 188.576, 135.040],
  ["M9", 188.576, 138.240],
  ["M9", 188.576, 141.440],
  ["M9", 188.576, 144.640],
  ["M9", 188.576, 147.840],
  ["M9", 180.576, 135.040],
  ["M9", 180.576, 138.240],
  ["M9", 180.576, 141.440],
  ["M9", 180.576, 144.640],
  ["M9", 180.576, 147.840],
  ["M9", 188.576, 215.040],
  ["M9", 188.576, 218.240],
  ["M9", 188.576, 221.440],
  ["M9", 188.576, 224.640],
  ["M9", 188.576, 227.840],
  ["M9", 180.576, 215.040],
  ["M9", 180.576, 218.240],
  ["M9", 180.576, 221.440],
  ["M9", 180.576, 224.640],
  ["M9", 180.576, 227.840],
  ["M9", 188.576, 295.040],
  ["M9", 188.576, 298.240],
  ["M9", 188.576, 301.440],
  ["M9", 188.576, 304.640],
  ["M9", 188.576, 307.840],
  ["M9", 180.576, 295.040],
  ["M9", 180.576, 298.240],
  ["M9", 180.576, 301.440],
  ["M9", 180.576, 304.640],
  ["M9", 180.576, 307.840],
  ["M9", 228.576, 15.040],
  ["M9", 228.576, 18.240],
  ["M9", 228.576, 21.440],
  ["M9", 228.576, 24.640],
  ["M9", 228.576, 27.840],
  ["M9", 220.576, 15.040],
  ["M9", 220.576, 18.240],
  ["M9", 220.576, 21.440],
  ["M9", 220.576, 24.640],
  ["M9", 220.576, 27.840],
  ["M9", 228.576, 95.040],
  ["M9", 228.576, 98.240],
  ["M9", 228.576, 101.440],
  ["M9", 228.576, 104.640],
  ["M9", 228.576, 107.840],
  ["M9", 220.576, 95.040],
  ["M9", 220.576, 98.240],
  ["M9", 220.576, 101.440],
  ["M9", 220.576, 104.640],
  ["M9", 220.576, 107.840],
  ["M9", 228.576, 175.040],
  ["M9", 228.576, 178.240],
  ["M9", 228.576, 181.440],
  ["M9", 228.576, 184.640],
  ["M9", 228.576, 187.840],
  ["M9", 220.576, 175.040],
  ["M9", 220.576, 178.240],
  ["M9", 220.576, 181.440],
  ["M9", 220.576, 184.640],
  ["M9", 220.576, 187.840],
  ["M9", 228.576, 255.040],
  ["M9", 228.576, 258.240],
  ["M9", 228.576, 261.440],
  ["M9", 228.576, 264.640],
  ["M9", 228.576, 267.840],
  ["M9", 220.576, 255.040],
  ["M9", 220.576, 258.240],
  ["M9", 220.576, 261.440],
  ["M9", 220.576, 264.640],
  ["M9", 220.576, 267.840],
  ["M9", 228.576, 335.040],
  ["M9", 228.576, 338.240],
  ["M9", 228.576, 341.440],
  ["M9", 228.576, 344.640],
  ["M9", 228.576, 347.840],
  ["M9", 220.576, 335.040],
  ["M9", 220.576, 338.240],
  ["M9", 220.576, 341.440],
  ["M9", 220.576, 344.640],
  ["M9", 220.576, 347.840],
]
