# ============================================================================
# rfd_top.bumps.toml
# Bump source points of the top, written by scripts/bump_sources.py
# ============================================================================

# 5 rows of 7 bumps at 40 um, each fed over its
# 16 um pad on the M9 straps of its net
[power]
sources.VDD = [["M9", 30.000, 19.460], ["M9", 30.000, 21.460], ["M9", 30.000, 23.460], ["M9", 30.000, 25.460], ["M9", 30.000, 27.460], ["M9", 30.000, 29.460], ["M9", 30.000, 31.460], ["M9", 30.000, 33.460], ["M9", 30.000, 35.460], ["M9", 38.000, 19.460], ["M9", 38.000, 21.460], ["M9", 38.000, 23.460], ["M9", 38.000, 25.460], ["M9", 38.000, 27.460], ["M9", 38.000, 29.460], ["M9", 38.000, 31.460], ["M9", 38.000, 33.460], ["M9", 38.000, 35.460], ["M9", 110.000, 19.460], ["M9", 110.000, 21.460], ["M9", 110.000, 23.460], ["M9", 110.000, 25.460], ["M9", 110.000, 27.460], ["M9", 110.000, 29.460], ["M9", 110.000, 31.460], ["M9", 110.000, 33.460], ["M9", 110.000, 35.460], ["M9", 118.000, 19.460], ["M9", 118.000, 21.460], ["M9", 118.000, 23.460], ["M9", 118.000, 25.460], ["M9", 118.000, 27.460], ["M9", 118.000, 29.460], ["M9", 118.000, 31.460], ["M9", 118.000, 33.460], ["M9", 118.000, 35.460], ["M9", 190.000, 19.460], ["M9", 190.000, 21.460], ["M9", 190.000, 23.460], ["M9", 190.000, 25.460], ["M9", 190.000, 27.460], ["M9", 190.000, 29.460], ["M9", 190.000, 31.460], ["M9", 190.000, 33.460], ["M9", 190.000, 35.460], ["M9", 198.000, 19.460], ["M9", 198.000, 21.460], ["M9", 198.000, 23.460], ["M9", 198.000, 25.460], ["M9", 198.000, 27.460], ["M9", 198.000, 29.460], ["M9", 198.000, 31.460], ["M9", 198.000, 33.460], ["M9", 198.000, 35.460], ["M9", 270.000, 19.460], ["M9", 270.000, 21.460], ["M9", 270.000, 23.460], ["M9", 270.000, 25.460], ["M9", 270.000, 27.460], ["M9", 270.000, 29.460], ["M9", 270.000, 31.460], ["M9", 270.000, 33.460], ["M9", 270.000, 35.460], ["M9", 278.000, 19.460], ["M9", 278.000, 21.460], ["M9", 278.000, 23.460], ["M9", 278.000, 25.460], ["M9", 278.000, 27.460], ["M9", 278.000, 29.460], ["M9", 278.000, 31.460], ["M9", 278.000, 33.460], ["M9", 278.000, 35.460], ["M9", 70.000, 59.460], ["M9", 70.000, 61.460], ["M9", 70.000, 63.460], ["M9", 70.000, 65.460], ["M9", 70.000, 67.460], ["M9", 70.000, 69.460], ["M9", 70.000, 71.460], ["M9", 70.000, 73.460], ["M9", 70.000, 75.460], ["M9", 78.000, 59.460], ["M9", 78.000, 61.460], ["M9", 78.000, 63.460], ["M9", 78.000, 65.460], ["M9", 78.000, 67.460], ["M9", 78.000, 69.460], ["M9", 78.000, 71.460], ["M9", 78.000, 73.460], ["M9", 78.000, 75.460], ["M9", 150.000, 59.460], ["M9", 150.000, 61.460], ["M9", 150.000, 63.460], ["M9", 150.000, 65.460], ["M9", 150.000, 67.460], ["M9", 150.000, 69.460], ["M9", 150.000, 71.460], ["M9", 150.000, 73.460], ["M9", 150.000, 75.460], ["M9", 158.000, 59.460], ["M9", 158.000, 61.460], ["M9", 158.000, 63.460], ["M9", 158.000, 65.460], ["M9", 158.000, 67.460], ["M9", 158.000, 69.460], ["M9", 158.000, 71.460], ["M9", 158.000, 73.460], ["M9", 158.000, 75.460], ["M9", 230.000, 59.460], ["M9", 230.000, 61.460], ["M9", 230.000, 63.460], ["M9", 230.000, 65.460], ["M9", 230.000, 67.460], ["M9", 230.000, 69.460], ["M9", 230.000, 71.460], ["M9", 230.000, 73.460], ["M9", 230.000, 75.460], ["M9", 238.000, 59.460], ["M9", 238.000, 61.460], ["M9", 238.000, 63.460], ["M9", 238.000, 65.460], ["M9", 238.000, 67.460], ["M9", 238.000, 69.460], ["M9", 238.000, 71.460], ["M9", 238.000, 73.460], ["M9", 238.000, 75.460], ["M9", 30.000, 99.460], ["M9", 30.000, 101.460], ["M9", 30.000, 103.460], ["M9", 30.000, 105.460], ["M9", 30.000, 107.460], ["M9", 30.000, 109.460], ["M9", 30.000, 111.460], ["M9", 30.000, 113.460], ["M9", 30.000, 115.460], ["M9", 38.000, 99.460], ["M9", 38.000, 101.460], ["M9", 38.000, 103.460], ["M9", 38.000, 105.460], ["M9", 38.000, 107.460], ["M9", 38.000, 109.460], ["M9", 38.000, 111.460], ["M9", 38.000, 113.460], ["M9", 38.000, 115.460], ["M9", 110.000, 99.460], ["M9", 110.000, 101.460], ["M9", 110.000, 103.460], ["M9", 110.000, 105.460], ["M9", 110.000, 107.460], ["M9", 110.000, 109.460], ["M9", 110.000, 111.460], ["M9", 110.000, 113.460], ["M9", 110.000, 115.460], ["M9", 118.000, 99.460], ["M9", 118.000, 101.460], ["M9", 118.000, 103.460], ["M9", 118.000, 105.460], ["M9", 118.000, 107.460], ["M9", 118.000, 109.460], ["M9", 118.000, 111.460], ["M9", 118.000, 113.460], ["M9", 118.000, 115.460], ["M9", 190.000, 99.460], ["M9", 190.000, 101.460], ["M9", 190.000, 103.460], ["M9", 190.000, 105.460], ["M9", 190.000, 107.460], ["M9", 190.000, 109.460], ["M9", 190.000, 111.460], ["M9", 190.000, 113.460], ["M9", 190.000, 115.460], ["M9", 198.000, 99.460], ["M9", 198.000, 101.460], ["M9", 198.000, 103.460], ["M9", 198.000, 105.460], ["M9", 198.000, 107.460], ["M9", 198.000, 109.460], ["M9", 198.000, 111.460], ["M9", 198.000, 113.460], ["M9", 198.000, 115.460], ["M9", 270.000, 99.460], ["M9", 270.000, 101.460], ["M9", 270.000, 103.460], ["M9", 270.000, 105.460], ["M9", 270.000, 107.460], ["M9", 270.000, 109.460], ["M9", 270.000, 111.460], ["M9", 270.000, 113.460], ["M9", 270.000, 115.460], ["M9", 278.000, 99.460], ["M9", 278.000, 101.460], ["M9", 278.000, 103.460], ["M9", 278.000, 105.460], ["M9", 278.000, 107.460], ["M9", 278.000, 109.460], ["M9", 278.000, 111.460], ["M9", 278.000, 113.460], ["M9", 278.000, 115.460], ["M9", 70.000, 139.460], ["M9", 70.000, 141.460], ["M9", 70.000, 143.460], ["M9", 70.000, 145.460], ["M9", 70.000, 147.460], ["M9", 70.000, 149.460], ["M9", 70.000, 151.460], ["M9", 70.000, 153.460], ["M9", 70.000, 155.460], ["M9", 78.000, 139.460], ["M9", 78.000, 141.460], ["M9", 78.000, 143.460], ["M9", 78.000, 145.460], ["M9", 78.000, 147.460], ["M9", 78.000, 149.460], ["M9", 78.000, 151.460], ["M9", 78.000, 153.460], ["M9", 78.000, 155.460], ["M9", 150.000, 139.460], ["M9", 150.000, 141.460], ["M9", 150.000, 143.460], ["M9", 150.000, 145.460], ["M9", 150.000, 147.460], ["M9", 150.000, 149.460], ["M9", 150.000, 151.460], ["M9", 150.000, 153.460], ["M9", 150.000, 155.460], ["M9", 158.000, 139.460], ["M9", 158.000, 141.460], ["M9", 158.000, 143.460], ["M9", 158.000, 145.460], ["M9", 158.000, 147.460], ["M9", 158.000, 149.460], ["M9", 158.000, 151.460], ["M9", 158.000, 153.460], ["M9", 158.000, 155.460], ["M9", 230.000, 139.460], ["M9", 230.000, 141.460], ["M9", 230.000, 143.460], ["M9", 230.000, 145.460], ["M9", 230.000, 147.460], ["M9", 230.000, 149.460], ["M9", 230.000, 151.460], ["M9", 230.000, 153.460], ["M9", 230.000, 155.460], ["M9", 238.000, 139.460], ["M9", 238.000, 141.460], ["M9", 238.000, 143.460], ["M9", 238.000, 145.460], ["M9", 238.000, 147.460], ["M9", 238.000, 149.460], ["M9", 238.000, 151.460], ["M9", 238.000, 153.460], ["M9", 238.000, 155.460], ["M9", 30.000, 179.460], ["M9", 30.000, 181.460], ["M9", 30.000, 183.460], ["M9", 30.000, 185.460], ["M9", 30.000, 187.460], ["M9", 30.000, 189.460], ["M9", 30.000, 191.460], ["M9", 30.000, 193.460], ["M9", 30.000, 195.460], ["M9", 38.000, 179.460], ["M9", 38.000, 181.460], ["M9", 38.000, 183.460], ["M9", 38.000, 185.460], ["M9", 38.000, 187.460], ["M9", 38.000, 189.460], ["M9", 38.000, 191.460], ["M9", 38.000, 193.460], ["M9", 38.000, 195.460], ["M9", 110.000, 179.460], ["M9", 110.000, 181.460], ["M9", 110.000, 183.460], ["M9", 110.000, 185.460], ["M9", 110.000, 187.460], ["M9", 110.000, 189.460], ["M9", 110.000, 191.460], ["M9", 110.000, 193.460], ["M9", 110.000, 195.460], ["M9", 118.000, 179.460], ["M9", 118.000, 181.460], ["M9", 118.000, 183.460], ["M9", 118.000, 185.460], ["M9", 118.000, 187.460], ["M9", 118.000, 189.460], ["M9", 118.000, 191.460], ["M9", 118.000, 193.460], ["M9", 118.000, 195.460], ["M9", 190.000, 179.460], ["M9", 190.000, 181.460], ["M9", 190.000, 183.460], ["M9", 190.000, 185.460], ["M9", 190.000, 187.460], ["M9", 190.000, 189.460], ["M9", 190.000, 191.460], ["M9", 190.000, 193.460], ["M9", 190.000, 195.460], ["M9", 198.000, 179.460], ["M9", 198.000, 181.460], ["M9", 198.000, 183.460], ["M9", 198.000, 185.460], ["M9", 198.000, 187.460], ["M9", 198.000, 189.460], ["M9", 198.000, 191.460], ["M9", 198.000, 193.460], ["M9", 198.000, 195.460], ["M9", 270.000, 179.460], ["M9", 270.000, 181.460], ["M9", 270.000, 183.460], ["M9", 270.000, 185.460], ["M9", 270.000, 187.460], ["M9", 270.000, 189.460], ["M9", 270.000, 191.460], ["M9", 270.000, 193.460], ["M9", 270.000, 195.460], ["M9", 278.000, 179.460], ["M9", 278.000, 181.460], ["M9", 278.000, 183.460], ["M9", 278.000, 185.460], ["M9", 278.000, 187.460], ["M9", 278.000, 189.460], ["M9", 278.000, 191.460], ["M9", 278.000, 193.460], ["M9", 278.000, 195.460]]
sources.VSS = [["M9", 68.000, 19.460], ["M9", 68.000, 21.460], ["M9", 68.000, 23.460], ["M9", 68.000, 25.460], ["M9", 68.000, 27.460], ["M9", 68.000, 29.460], ["M9", 68.000, 31.460], ["M9", 68.000, 33.460], ["M9", 68.000, 35.460], ["M9", 76.000, 19.460], ["M9", 76.000, 21.460], ["M9", 76.000, 23.460], ["M9", 76.000, 25.460], ["M9", 76.000, 27.460], ["M9", 76.000, 29.460], ["M9", 76.000, 31.460], ["M9", 76.000, 33.460], ["M9", 76.000, 35.460], ["M9", 148.000, 19.460], ["M9", 148.000, 21.460], ["M9", 148.000, 23.460], ["M9", 148.000, 25.460], ["M9", 148.000, 27.460], ["M9", 148.000, 29.460], ["M9", 148.000, 31.460], ["M9", 148.000, 33.460], ["M9", 148.000, 35.460], ["M9", 156.000, 19.460], ["M9", 156.000, 21.460], ["M9", 156.000, 23.460], ["M9", 156.000, 25.460], ["M9", 156.000, 27.460], ["M9", 156.000, 29.460], ["M9", 156.000, 31.460], ["M9", 156.000, 33.460], ["M9", 156.000, 35.460], ["M9", 228.000, 19.460], ["M9", 228.000, 21.460], ["M9", 228.000, 23.460], ["M9", 228.000, 25.460], ["M9", 228.000, 27.460], ["M9", 228.000, 29.460], ["M9", 228.000, 31.460], ["M9", 228.000, 33.460], ["M9", 228.000, 35.460], ["M9", 236.000, 19.460], ["M9", 236.000, 21.460], ["M9", 236.000, 23.460], ["M9", 236.000, 25.460], ["M9", 236.000, 27.460], ["M9", 236.000, 29.460], ["M9", 236.000, 31.460], ["M9", 236.000, 33.460], ["M9", 236.000, 35.460], ["M9", 28.000, 59.460], ["M9", 28.000, 61.460], ["M9", 28.000, 63.460], ["M9", 28.000, 65.460], ["M9", 28.000, 67.460], ["M9", 28.000, 69.460], ["M9", 28.000, 71.460], ["M9", 28.000, 73.460], ["M9", 28.000, 75.460], ["M9", 36.000, 59.460], ["M9", 36.000, 61.460], ["M9", 36.000, 63.460], ["M9", 36.000, 65.460], ["M9", 36.000, 67.460], ["M9", 36.000, 69.460], ["M9", 36.000, 71.460], ["M9", 36.000, 73.460], ["M9", 36.000, 75.460], ["M9", 108.000, 59.460], ["M9", 108.000, 61.460], ["M9", 108.000, 63.460], ["M9", 108.000, 65.460], ["M9", 108.000, 67.460], ["M9", 108.000, 69.460], ["M9", 108.000, 71.460], ["M9", 108.000, 73.460], ["M9", 108.000, 75.460], ["M9", 116.000, 59.460], ["M9", 116.000, 61.460], ["M9", 116.000, 63.460], ["M9", 116.000, 65.460], ["M9", 116.000, 67.460], ["M9", 116.000, 69.460], ["M9", 116.000, 71.460], ["M9", 116.000, 73.460], ["M9", 116.000, 75.460], ["M9", 188.000, 59.460], ["M9", 188.000, 61.460], ["M9", 188.000, 63.460], ["M9", 188.000, 65.460], ["M9", 188.000, 67.460], ["M9", 188.000, 69.460], ["M9", 188.000, 71.460], ["M9", 188.000, 73.460], ["M9", 188.000, 75.460], ["M9", 196.000, 59.460], ["M9", 196.000, 61.460], ["M9", 196.000, 63.460], ["M9", 196.000, 65.460], ["M9", 196.000, 67.460], ["M9", 196.000, 69.460], ["M9", 196.000, 71.460], ["M9", 196.000, 73.460], ["M9", 196.000, 75.460], ["M9", 268.000, 59.460], ["M9", 268.000, 61.460], ["M9", 268.000, 63.460], ["M9", 268.000, 65.460], ["M9", 268.000, 67.460], ["M9", 268.000, 69.460], ["M9", 268.000, 71.460], ["M9", 268.000, 73.460], ["M9", 268.000, 75.460], ["M9", 276.000, 59.460], ["M9", 276.000, 61.460], ["M9", 276.000, 63.460], ["M9", 276.000, 65.460], ["M9", 276.000, 67.460], ["M9", 276.000, 69.460], ["M9", 276.000, 71.460], ["M9", 276.000, 73.460], ["M9", 276.000, 75.460], ["M9", 68.000, 99.460], ["M9", 68.000, 101.460], ["M9", 68.000, 103.460], ["M9", 68.000, 105.460], ["M9", 68.000, 107.460], ["M9", 68.000, 109.460], ["M9", 68.000, 111.460], ["M9", 68.000, 113.460], ["M9", 68.000, 115.460], ["M9", 76.000, 99.460], ["M9", 76.000, 101.460], ["M9", 76.000, 103.460], ["M9", 76.000, 105.460], ["M9", 76.000, 107.460], ["M9", 76.000, 109.460], ["M9", 76.000, 111.460], ["M9", 76.000, 113.460], ["M9", 76.000, 115.460], ["M9", 148.000, 99.460], ["M9", 148.000, 101.460], ["M9", 148.000, 103.460], ["M9", 148.000, 105.460], ["M9", 148.000, 107.460], ["M9", 148.000, 109.460], ["M9", 148.000, 111.460], ["M9", 148.000, 113.460], ["M9", 148.000, 115.460], ["M9", 156.000, 99.460], ["M9", 156.000, 101.460], ["M9", 156.000, 103.460], ["M9", 156.000, 105.460], ["M9", 156.000, 107.460], ["M9", 156.000, 109.460], ["M9", 156.000, 111.460], ["M9", 156.000, 113.460], ["M9", 156.000, 115.460], ["M9", 228.000, 99.460], ["M9", 228.000, 101.460], ["M9", 228.000, 103.460], ["M9", 228.000, 105.460], ["M9", 228.000, 107.460], ["M9", 228.000, 109.460], ["M9", 228.000, 111.460], ["M9", 228.000, 113.460], ["M9", 228.000, 115.460], ["M9", 236.000, 99.460], ["M9", 236.000, 101.460], ["M9", 236.000, 103.460], ["M9", 236.000, 105.460], ["M9", 236.000, 107.460], ["M9", 236.000, 109.460], ["M9", 236.000, 111.460], ["M9", 236.000, 113.460], ["M9", 236.000, 115.460], ["M9", 28.000, 139.460], ["M9", 28.000, 141.460], ["M9", 28.000, 143.460], ["M9", 28.000, 145.460], ["M9", 28.000, 147.460], ["M9", 28.000, 149.460], ["M9", 28.000, 151.460], ["M9", 28.000, 153.460], ["M9", 28.000, 155.460], ["M9", 36.000, 139.460], ["M9", 36.000, 141.460], ["M9", 36.000, 143.460], ["M9", 36.000, 145.460], ["M9", 36.000, 147.460], ["M9", 36.000, 149.460], ["M9", 36.000, 151.460], ["M9", 36.000, 153.460], ["M9", 36.000, 155.460], ["M9", 108.000, 139.460], ["M9", 108.000, 141.460], ["M9", 108.000, 143.460], ["M9", 108.000, 145.460], ["M9", 108.000, 147.460], ["M9", 108.000, 149.460], ["M9", 108.000, 151.460], ["M9", 108.000, 153.460], ["M9", 108.000, 155.460], ["M9", 116.000, 139.460], ["M9", 116.000, 141.460], ["M9", 116.000, 143.460], ["M9", 116.000, 145.460], ["M9", 116.000, 147.460], ["M9", 116.000, 149.460], ["M9", 116.000, 151.460], ["M9", 116.000, 153.460], ["M9", 116.000, 155.460], ["M9", 188.000, 139.460], ["M9", 188.000, 141.460], ["M9", 188.000, 143.460], ["M9", 188.000, 145.460], ["M9", 188.000, 147.460], ["M9", 188.000, 149.460], ["M9", 188.000, 151.460], ["M9", 188.000, 153.460], ["M9", 188.000, 155.460], ["M9", 196.000, 139.460], ["M9", 196.000, 141.460], ["M9", 196.000, 143.460], ["M9", 196.000, 145.460], ["M9", 196.000, 147.460], ["M9", 196.000, 149.460], ["M9", 196.000, 151.460], ["M9", 196.000, 153.460], ["M9", 196.000, 155.460], ["M9", 268.000, 139.460], ["M9", 268.000, 141.460], ["M9", 268.000, 143.460], ["M9", 268.000, 145.460], ["M9", 268.000, 147.460], ["M9", 268.000, 149.460], ["M9", 268.000, 151.460], ["M9", 268.000, 153.460], ["M9", 268.000, 155.460], ["M9", 276.000, 139.460], ["M9", 276.000, 141.460], ["M9", 276.000, 143.460], ["M9", 276.000, 145.460], ["M9", 276.000, 147.460], ["M9", 276.000, 149.460], ["M9", 276.000, 151.460], ["M9", 276.000, 153.460], ["M9", 276.000, 155.460], ["M9", 68.000, 179.460], ["M9", 68.000, 181.460], ["M9", 68.000, 183.460], ["M9", 68.000, 185.460], ["M9", 68.000, 187.460], ["M9", 68.000, 189.460], ["M9", 68.000, 191.460], ["M9", 68.000, 193.460], ["M9", 68.000, 195.460], ["M9", 76.000, 179.460], ["M9", 76.000, 181.460], ["M9", 76.000, 183.460], ["M9", 76.000, 185.460], ["M9", 76.000, 187.460], ["M9", 76.000, 189.460], ["M9", 76.000, 191.460], ["M9", 76.000, 193.460], ["M9", 76.000, 195.460], ["M9", 148.000, 179.460], ["M9", 148.000, 181.460], ["M9", 148.000, 183.460], ["M9", 148.000, 185.460], ["M9", 148.000, 187.460], ["M9", 148.000, 189.460], ["M9", 148.000, 191.460], ["M9", 148.000, 193.460], ["M9", 148.000, 195.460], ["M9", 156.000, 179.460], ["M9", 156.000, 181.460], ["M9", 156.000, 183.460], ["M9", 156.000, 185.460], ["M9", 156.000, 187.460], ["M9", 156.000, 189.460], ["M9", 156.000, 191.460], ["M9", 156.000, 193.460], ["M9", 156.000, 195.460], ["M9", 228.000, 179.460], ["M9", 228.000, 181.460], ["M9", 228.000, 183.460], ["M9", 228.000, 185.460], ["M9", 228.000, 187.460], ["M9", 228.000, 189.460], ["M9", 228.000, 191.460], ["M9", 228.000, 193.460], ["M9", 228.000, 195.460], ["M9", 236.000, 179.460], ["M9", 236.000, 181.460], ["M9", 236.000, 183.460], ["M9", 236.000, 185.460], ["M9", 236.000, 187.460], ["M9", 236.000, 189.460], ["M9", 236.000, 191.460], ["M9", 236.000, 193.460], ["M9", 236.000, 195.460]]
