# ============================================================================
# rfd_top.bumps.toml
# Bump source points of the top, written by scripts/bump_sources.py
# ============================================================================

# 5 rows of 7 bumps at 40 um, each fed over its
# 16 um pad on the M9 straps of its net
[power]
sources.VDD = [["M9", 24.800, 19.460], ["M9", 24.800, 21.460], ["M9", 24.800, 23.460], ["M9", 24.800, 25.460], ["M9", 24.800, 27.460], ["M9", 24.800, 29.460], ["M9", 24.800, 31.460], ["M9", 24.800, 33.460], ["M9", 24.800, 35.460], ["M9", 104.800, 19.460], ["M9", 104.800, 21.460], ["M9", 104.800, 23.460], ["M9", 104.800, 25.460], ["M9", 104.800, 27.460], ["M9", 104.800, 29.460], ["M9", 104.800, 31.460], ["M9", 104.800, 33.460], ["M9", 104.800, 35.460], ["M9", 184.800, 19.460], ["M9", 184.800, 21.460], ["M9", 184.800, 23.460], ["M9", 184.800, 25.460], ["M9", 184.800, 27.460], ["M9", 184.800, 29.460], ["M9", 184.800, 31.460], ["M9", 184.800, 33.460], ["M9", 184.800, 35.460], ["M9", 264.800, 19.460], ["M9", 264.800, 21.460], ["M9", 264.800, 23.460], ["M9", 264.800, 25.460], ["M9", 264.800, 27.460], ["M9", 264.800, 29.460], ["M9", 264.800, 31.460], ["M9", 264.800, 33.460], ["M9", 264.800, 35.460], ["M9", 64.800, 59.460], ["M9", 64.800, 61.460], ["M9", 64.800, 63.460], ["M9", 64.800, 65.460], ["M9", 64.800, 67.460], ["M9", 64.800, 69.460], ["M9", 64.800, 71.460], ["M9", 64.800, 73.460], ["M9", 64.800, 75.460], ["M9", 144.800, 59.460], ["M9", 144.800, 61.460], ["M9", 144.800, 63.460], ["M9", 144.800, 65.460], ["M9", 144.800, 67.460], ["M9", 144.800, 69.460], ["M9", 144.800, 71.460], ["M9", 144.800, 73.460], ["M9", 144.800, 75.460], ["M9", 224.800, 59.460], ["M9", 224.800, 61.460], ["M9", 224.800, 63.460], ["M9", 224.800, 65.460], ["M9", 224.800, 67.460], ["M9", 224.800, 69.460], ["M9", 224.800, 71.460], ["M9", 224.800, 73.460], ["M9", 224.800, 75.460], ["M9", 24.800, 99.460], ["M9", 24.800, 101.460], ["M9", 24.800, 103.460], ["M9", 24.800, 105.460], ["M9", 24.800, 107.460], ["M9", 24.800, 109.460], ["M9", 24.800, 111.460], ["M9", 24.800, 113.460], ["M9", 24.800, 115.460], ["M9", 104.800, 99.460], ["M9", 104.800, 101.460], ["M9", 104.800, 103.460], ["M9", 104.800, 105.460], ["M9", 104.800, 107.460], ["M9", 104.800, 109.460], ["M9", 104.800, 111.460], ["M9", 104.800, 113.460], ["M9", 104.800, 115.460], ["M9", 184.800, 99.460], ["M9", 184.800, 101.460], ["M9", 184.800, 103.460], ["M9", 184.800, 105.460], ["M9", 184.800, 107.460], ["M9", 184.800, 109.460], ["M9", 184.800, 111.460], ["M9", 184.800, 113.460], ["M9", 184.800, 115.460], ["M9", 264.800, 99.460], ["M9", 264.800, 101.460], ["M9", 264.800, 103.460], ["M9", 264.800, 105.460], ["M9", 264.800, 107.460], ["M9", 264.800, 109.460], ["M9", 264.800, 111.460], ["M9", 264.800, 113.460], ["M9", 264.800, 115.460], ["M9", 64.800, 139.460], ["M9", 64.800, 141.460], ["M9", 64.800, 143.460], ["M9", 64.800, 145.460], ["M9", 64.800, 147.460], ["M9", 64.800, 149.460], ["M9", 64.800, 151.460], ["M9", 64.800, 153.460], ["M9", 64.800, 155.460], ["M9", 144.800, 139.460], ["M9", 144.800, 141.460], ["M9", 144.800, 143.460], ["M9", 144.800, 145.460], ["M9", 144.800, 147.460], ["M9", 144.800, 149.460], ["M9", 144.800, 151.460], ["M9", 144.800, 153.460], ["M9", 144.800, 155.460], ["M9", 224.800, 139.460], ["M9", 224.800, 141.460], ["M9", 224.800, 143.460], ["M9", 224.800, 145.460], ["M9", 224.800, 147.460], ["M9", 224.800, 149.460], ["M9", 224.800, 151.460], ["M9", 224.800, 153.460], ["M9", 224.800, 155.460], ["M9", 24.800, 179.460], ["M9", 24.800, 181.460], ["M9", 24.800, 183.460], ["M9", 24.800, 185.460], ["M9", 24.800, 187.460], ["M9", 24.800, 189.460], ["M9", 24.800, 191.460], ["M9", 24.800, 193.460], ["M9", 24.800, 195.460], ["M9", 104.800, 179.460], ["M9", 104.800, 181.460], ["M9", 104.800, 183.460], ["M9", 104.800, 185.460], ["M9", 104.800, 187.460], ["M9", 104.800, 189.460], ["M9", 104.800, 191.460], ["M9", 104.800, 193.460], ["M9", 104.800, 195.460], ["M9", 184.800, 179.460], ["M9", 184.800, 181.460], ["M9", 184.800, 183.460], ["M9", 184.800, 185.460], ["M9", 184.800, 187.460], ["M9", 184.800, 189.460], ["M9", 184.800, 191.460], ["M9", 184.800, 193.460], ["M9", 184.800, 195.460], ["M9", 264.800, 179.460], ["M9", 264.800, 181.460], ["M9", 264.800, 183.460], ["M9", 264.800, 185.460], ["M9", 264.800, 187.460], ["M9", 264.800, 189.460], ["M9", 264.800, 191.460], ["M9", 264.800, 193.460], ["M9", 264.800, 195.460]]
sources.VSS = [["M9", 66.800, 19.460], ["M9", 66.800, 21.460], ["M9", 66.800, 23.460], ["M9", 66.800, 25.460], ["M9", 66.800, 27.460], ["M9", 66.800, 29.460], ["M9", 66.800, 31.460], ["M9", 66.800, 33.460], ["M9", 66.800, 35.460], ["M9", 146.800, 19.460], ["M9", 146.800, 21.460], ["M9", 146.800, 23.460], ["M9", 146.800, 25.460], ["M9", 146.800, 27.460], ["M9", 146.800, 29.460], ["M9", 146.800, 31.460], ["M9", 146.800, 33.460], ["M9", 146.800, 35.460], ["M9", 226.800, 19.460], ["M9", 226.800, 21.460], ["M9", 226.800, 23.460], ["M9", 226.800, 25.460], ["M9", 226.800, 27.460], ["M9", 226.800, 29.460], ["M9", 226.800, 31.460], ["M9", 226.800, 33.460], ["M9", 226.800, 35.460], ["M9", 26.800, 59.460], ["M9", 26.800, 61.460], ["M9", 26.800, 63.460], ["M9", 26.800, 65.460], ["M9", 26.800, 67.460], ["M9", 26.800, 69.460], ["M9", 26.800, 71.460], ["M9", 26.800, 73.460], ["M9", 26.800, 75.460], ["M9", 106.800, 59.460], ["M9", 106.800, 61.460], ["M9", 106.800, 63.460], ["M9", 106.800, 65.460], ["M9", 106.800, 67.460], ["M9", 106.800, 69.460], ["M9", 106.800, 71.460], ["M9", 106.800, 73.460], ["M9", 106.800, 75.460], ["M9", 186.800, 59.460], ["M9", 186.800, 61.460], ["M9", 186.800, 63.460], ["M9", 186.800, 65.460], ["M9", 186.800, 67.460], ["M9", 186.800, 69.460], ["M9", 186.800, 71.460], ["M9", 186.800, 73.460], ["M9", 186.800, 75.460], ["M9", 266.800, 59.460], ["M9", 266.800, 61.460], ["M9", 266.800, 63.460], ["M9", 266.800, 65.460], ["M9", 266.800, 67.460], ["M9", 266.800, 69.460], ["M9", 266.800, 71.460], ["M9", 266.800, 73.460], ["M9", 266.800, 75.460], ["M9", 66.800, 99.460], ["M9", 66.800, 101.460], ["M9", 66.800, 103.460], ["M9", 66.800, 105.460], ["M9", 66.800, 107.460], ["M9", 66.800, 109.460], ["M9", 66.800, 111.460], ["M9", 66.800, 113.460], ["M9", 66.800, 115.460], ["M9", 146.800, 99.460], ["M9", 146.800, 101.460], ["M9", 146.800, 103.460], ["M9", 146.800, 105.460], ["M9", 146.800, 107.460], ["M9", 146.800, 109.460], ["M9", 146.800, 111.460], ["M9", 146.800, 113.460], ["M9", 146.800, 115.460], ["M9", 226.800, 99.460], ["M9", 226.800, 101.460], ["M9", 226.800, 103.460], ["M9", 226.800, 105.460], ["M9", 226.800, 107.460], ["M9", 226.800, 109.460], ["M9", 226.800, 111.460], ["M9", 226.800, 113.460], ["M9", 226.800, 115.460], ["M9", 26.800, 139.460], ["M9", 26.800, 141.460], ["M9", 26.800, 143.460], ["M9", 26.800, 145.460], ["M9", 26.800, 147.460], ["M9", 26.800, 149.460], ["M9", 26.800, 151.460], ["M9", 26.800, 153.460], ["M9", 26.800, 155.460], ["M9", 106.800, 139.460], ["M9", 106.800, 141.460], ["M9", 106.800, 143.460], ["M9", 106.800, 145.460], ["M9", 106.800, 147.460], ["M9", 106.800, 149.460], ["M9", 106.800, 151.460], ["M9", 106.800, 153.460], ["M9", 106.800, 155.460], ["M9", 186.800, 139.460], ["M9", 186.800, 141.460], ["M9", 186.800, 143.460], ["M9", 186.800, 145.460], ["M9", 186.800, 147.460], ["M9", 186.800, 149.460], ["M9", 186.800, 151.460], ["M9", 186.800, 153.460], ["M9", 186.800, 155.460], ["M9", 266.800, 139.460], ["M9", 266.800, 141.460], ["M9", 266.800, 143.460], ["M9", 266.800, 145.460], ["M9", 266.800, 147.460], ["M9", 266.800, 149.460], ["M9", 266.800, 151.460], ["M9", 266.800, 153.460], ["M9", 266.800, 155.460], ["M9", 66.800, 179.460], ["M9", 66.800, 181.460], ["M9", 66.800, 183.460], ["M9", 66.800, 185.460], ["M9", 66.800, 187.460], ["M9", 66.800, 189.460], ["M9", 66.800, 191.460], ["M9", 66.800, 193.460], ["M9", 66.800, 195.460], ["M9", 146.800, 179.460], ["M9", 146.800, 181.460], ["M9", 146.800, 183.460], ["M9", 146.800, 185.460], ["M9", 146.800, 187.460], ["M9", 146.800, 189.460], ["M9", 146.800, 191.460], ["M9", 146.800, 193.460], ["M9", 146.800, 195.460], ["M9", 226.800, 179.460], ["M9", 226.800, 181.460], ["M9", 226.800, 183.460], ["M9", 226.800, 185.460], ["M9", 226.800, 187.460], ["M9", 226.800, 189.460], ["M9", 226.800, 191.460], ["M9", 226.800, 193.460], ["M9", 226.800, 195.460]]
