# Bump sources of eat_tile, written by flow/scripts/tile_bumps.tcl from the floorplan grid
# Each 16 um bump is fed at four points on every M9 strap of its rail beneath it.
[power]
sources.VDD = [
  ["M9", 37.200, 32.595],
  ["M9", 37.200, 36.595],
  ["M9", 37.200, 40.595],
  ["M9", 37.200, 44.595],
  ["M9", 37.200, 82.595],
  ["M9", 37.200, 86.595],
  ["M9", 37.200, 90.595],
  ["M9", 37.200, 94.595],
  ["M9", 37.200, 132.595],
  ["M9", 37.200, 136.595],
  ["M9", 37.200, 140.595],
  ["M9", 37.200, 144.595],
  ["M9", 37.200, 182.595],
  ["M9", 37.200, 186.595],
  ["M9", 37.200, 190.595],
  ["M9", 37.200, 194.595],
  ["M9", 37.200, 232.595],
  ["M9", 37.200, 236.595],
  ["M9", 37.200, 240.595],
  ["M9", 37.200, 244.595],
  ["M9", 37.200, 282.595],
  ["M9", 37.200, 286.595],
  ["M9", 37.200, 290.595],
  ["M9", 37.200, 294.595],
  ["M9", 37.200, 332.595],
  ["M9", 37.200, 336.595],
  ["M9", 37.200, 340.595],
  ["M9", 37.200, 344.595],
  ["M9", 91.200, 32.595],
  ["M9", 91.200, 36.595],
  ["M9", 91.200, 40.595],
  ["M9", 91.200, 44.595],
  ["M9", 80.400, 32.595],
  ["M9", 80.400, 36.595],
  ["M9", 80.400, 40.595],
  ["M9", 80.400, 44.595],
  ["M9", 91.200, 82.595],
  ["M9", 91.200, 86.595],
  ["M9", 91.200, 90.595],
  ["M9", 91.200, 94.595],
  ["M9", 80.400, 82.595],
  ["M9", 80.400, 86.595],
  ["M9", 80.400, 90.595],
  ["M9", 80.400, 94.595],
  ["M9", 91.200, 132.595],
  ["M9", 91.200, 136.595],
  ["M9", 91.200, 140.595],
  ["M9", 91.200, 144.595],
  ["M9", 80.400, 132.595],
  ["M9", 80.400, 136.595],
  ["M9", 80.400, 140.595],
  ["M9", 80.400, 144.595],
  ["M9", 91.200, 182.595],
  ["M9", 91.200, 186.595],
  ["M9", 91.200, 190.595],
  ["M9", 91.200, 194.595],
  ["M9", 80.400, 182.595],
  ["M9", 80.400, 186.595],
  ["M9", 80.400, 190.595],
  ["M9", 80.400, 194.595],
  ["M9", 91.200, 232.595],
  ["M9", 91.200, 236.595],
  ["M9", 91.200, 240.595],
  ["M9", 91.200, 244.595],
  ["M9", 80.400, 232.595],
  ["M9", 80.400, 236.595],
  ["M9", 80.400, 240.595],
  ["M9", 80.400, 244.595],
  ["M9", 91.200, 282.595],
  ["M9", 91.200, 286.595],
  ["M9", 91.200, 290.595],
  ["M9", 91.200, 294.595],
  ["M9", 80.400, 282.595],
  ["M9", 80.400, 286.595],
  ["M9", 80.400, 290.595],
  ["M9", 80.400, 294.595],
  ["M9", 91.200, 332.595],
  ["M9", 91.200, 336.595],
  ["M9", 91.200, 340.595],
  ["M9", 91.200, 344.595],
  ["M9", 80.400, 332.595],
  ["M9", 80.400, 336.595],
  ["M9", 80.400, 340.595],
  ["M9", 80.400, 344.595],
  ["M9", 145.200, 32.595],
  ["M9", 145.200, 36.595],
  ["M9", 145.200, 40.595],
  ["M9", 145.200, 44.595],
  ["M9", 134.400, 32.595],
  ["M9", 134.400, 36.595],
  ["M9", 134.400, 40.595],
  ["M9", 134.400, 44.595],
  ["M9", 145.200, 82.595],
  ["M9", 145.200, 86.595],
  ["M9", 145.200, 90.595],
  ["M9", 145.200, 94.595],
  ["M9", 134.400, 82.595],
  ["M9", 134.400, 86.595],
  ["M9", 134.400, 90.595],
  ["M9", 134.400, 94.595],
  ["M9", 145.200, 132.595],
  ["M9", 145.200, 136.595],
  ["M9", 145.200, 140.595],
  ["M9", 145.200, 144.595],
  ["M9", 134.400, 132.595],
  ["M9", 134.400, 136.595],
  ["M9", 134.400, 140.595],
  ["M9", 134.400, 144.595],
  ["M9", 145.200, 182.595],
  ["M9", 145.200, 186.595],
  ["M9", 145.200, 190.595],
  ["M9", 145.200, 194.595],
  ["M9", 134.400, 182.595],
  ["M9", 134.400, 186.595],
  ["M9", 134.400, 190.595],
  ["M9", 134.400, 194.595],
  ["M9", 145.200, 232.595],
  ["M9", 145.200, 236.595],
  ["M9", 145.200, 240.595],
  ["M9", 145.200, 244.595],
  ["M9", 134.400, 232.595],
  ["M9", 134.400, 236.595],
  ["M9", 134.400, 240.595],
  ["M9", 134.400, 244.595],
  ["M9", 145.200, 282.595],
  ["M9", 145.200, 286.595],
  ["M9", 145.200, 290.595],
  ["M9", 145.200, 294.595],
  ["M9", 134.400, 282.595],
  ["M9", 134.400, 286.595],
  ["M9", 134.400, 290.595],
  ["M9", 134.400, 294.595],
  ["M9", 145.200, 332.595],
  ["M9", 145.200, 336.595],
  ["M9", 145.200, 340.595],
  ["M9", 145.200, 344.595],
  ["M9", 134.400, 332.595],
  ["M9", 134.400, 336.595],
  ["M9", 134.400, 340.595],
  ["M9", 134.400, 344.595],
  ["M9", 188.400, 32.595],
  ["M9", 188.400, 36.595],
  ["M9", 188.400, 40.595],
  ["M9", 188.400, 44.595],
  ["M9", 188.400, 82.595],
  ["M9", 188.400, 86.595],
  ["M9", 188.400, 90.595],
  ["M9", 188.400, 94.595],
  ["M9", 188.400, 132.595],
  ["M9", 188.400, 136.595],
  ["M9", 188.400, 140.595],
  ["M9", 188.400, 144.595],
  ["M9", 188.400, 182.595],
  ["M9", 188.400, 186.595],
  ["M9", 188.400, 190.595],
  ["M9", 188.400, 194.595],
  ["M9", 188.400, 232.595],
  ["M9", 188.400, 236.595],
  ["M9", 188.400, 240.595],
  ["M9", 188.400, 244.595],
  ["M9", 188.400, 282.595],
  ["M9", 188.400, 286.595],
  ["M9", 188.400, 290.595],
  ["M9", 188.400, 294.595],
  ["M9", 188.400, 332.595],
  ["M9", 188.400, 336.595],
  ["M9", 188.400, 340.595],
  ["M9", 188.400, 344.595],
  ["M9", 242.400, 32.595],
  ["M9", 242.400, 36.595],
  ["M9", 242.400, 40.595],
  ["M9", 242.400, 44.595],
  ["M9", 231.600, 32.595],
  ["M9", 231.600, 36.595],
  ["M9", 231.600, 40.595],
  ["M9", 231.600, 44.595],
  ["M9", 242.400, 82.595],
  ["M9", 242.400, 86.595],
  ["M9", 242.400, 90.595],
  ["M9", 242.400, 94.595],
  ["M9", 231.600, 82.595],
  ["M9", 231.600, 86.595],
  ["M9", 231.600, 90.595],
  ["M9", 231.600, 94.595],
  ["M9", 242.400, 132.595],
  ["M9", 242.400, 136.595],
  ["M9", 242.400, 140.595],
  ["M9", 242.400, 144.595],
  ["M9", 231.600, 132.595],
  ["M9", 231.600, 136.595],
  ["M9", 231.600, 140.595],
  ["M9", 231.600, 144.595],
  ["M9", 242.400, 182.595],
  ["M9", 242.400, 186.595],
  ["M9", 242.400, 190.595],
  ["M9", 242.400, 194.595],
  ["M9", 231.600, 182.595],
  ["M9", 231.600, 186.595],
  ["M9", 231.600, 190.595],
  ["M9", 231.600, 194.595],
  ["M9", 242.400, 232.595],
  ["M9", 242.400, 236.595],
  ["M9", 242.400, 240.595],
  ["M9", 242.400, 244.595],
  ["M9", 231.600, 232.595],
  ["M9", 231.600, 236.595],
  ["M9", 231.600, 240.595],
  ["M9", 231.600, 244.595],
  ["M9", 242.400, 282.595],
  ["M9", 242.400, 286.595],
  ["M9", 242.400, 290.595],
  ["M9", 242.400, 294.595],
  ["M9", 231.600, 282.595],
  ["M9", 231.600, 286.595],
  ["M9", 231.600, 290.595],
  ["M9", 231.600, 294.595],
  ["M9", 242.400, 332.595],
  ["M9", 242.400, 336.595],
  ["M9", 242.400, 340.595],
  ["M9", 242.400, 344.595],
  ["M9", 231.600, 332.595],
  ["M9", 231.600, 336.595],
  ["M9", 231.600, 340.595],
  ["M9", 231.600, 344.595],
]
sources.VSS = [
  ["M9", 12.800, 7.595],
  ["M9", 12.800, 11.595],
  ["M9", 12.800, 15.595],
  ["M9", 12.800, 19.595],
  ["M9", 12.800, 57.595],
  ["M9", 12.800, 61.595],
  ["M9", 12.800, 65.595],
  ["M9", 12.800, 69.595],
  ["M9", 12.800, 107.595],
  ["M9", 12.800, 111.595],
  ["M9", 12.800, 115.595],
  ["M9", 12.800, 119.595],
  ["M9", 12.800, 157.595],
  ["M9", 12.800, 161.595],
  ["M9", 12.800, 165.595],
  ["M9", 12.800, 169.595],
  ["M9", 12.800, 207.595],
  ["M9", 12.800, 211.595],
  ["M9", 12.800, 215.595],
  ["M9", 12.800, 219.595],
  ["M9", 12.800, 257.595],
  ["M9", 12.800, 261.595],
  ["M9", 12.800, 265.595],
  ["M9", 12.800, 269.595],
  ["M9", 12.800, 307.595],
  ["M9", 12.800, 311.595],
  ["M9", 12.800, 315.595],
  ["M9", 12.800, 319.595],
  ["M9", 12.800, 357.595],
  ["M9", 12.800, 361.595],
  ["M9", 12.800, 365.595],
  ["M9", 12.800, 369.595],
  ["M9", 66.800, 7.595],
  ["M9", 66.800, 11.595],
  ["M9", 66.800, 15.595],
  ["M9", 66.800, 19.595],
  ["M9", 56.000, 7.595],
  ["M9", 56.000, 11.595],
  ["M9", 56.000, 15.595],
  ["M9", 56.000, 19.595],
  ["M9", 66.800, 57.595],
  ["M9", 66.800, 61.595],
  ["M9", 66.800, 65.595],
  ["M9", 66.800, 69.595],
  ["M9", 56.000, 57.595],
  ["M9", 56.000, 61.595],
  ["M9", 56.000, 65.595],
  ["M9", 56.000, 69.595],
  ["M9", 66.800, 107.595],
  ["M9", 66.800, 111.595],
  ["M9", 66.800, 115.595],
  ["M9", 66.800, 119.595],
  ["M9", 56.000, 107.595],
  ["M9", 56.000, 111.595],
  ["M9", 56.000, 115.595],
  ["M9", 56.000, 119.595],
  ["M9", 66.800, 157.595],
  ["M9", 66.800, 161.595],
  ["M9", 66.800, 165.595],
  ["M9", 66.800, 169.595],
  ["M9", 56.000, 157.595],
  ["M9", 56.000, 161.595],
  ["M9", 56.000, 165.595],
  ["M9", 56.000, 169.595],
  ["M9", 66.800, 207.595],
  ["M9", 66.800, 211.595],
  ["M9", 66.800, 215.595],
  ["M9", 66.800, 219.595],
  ["M9", 56.000, 207.595],
  ["M9", 56.000, 211.595],
  ["M9", 56.000, 215.595],
  ["M9", 56.000, 219.595],
  ["M9", 66.800, 257.595],
  ["M9", 66.800, 261.595],
  ["M9", 66.800, 265.595],
  ["M9", 66.800, 269.595],
  ["M9", 56.000, 257.595],
  ["M9", 56.000, 261.595],
  ["M9", 56.000, 265.595],
  ["M9", 56.000, 269.595],
  ["M9", 66.800, 307.595],
  ["M9", 66.800, 311.595],
  ["M9", 66.800, 315.595],
  ["M9", 66.800, 319.595],
  ["M9", 56.000, 307.595],
  ["M9", 56.000, 311.595],
  ["M9", 56.000, 315.595],
  ["M9", 56.000, 319.595],
  ["M9", 66.800, 357.595],
  ["M9", 66.800, 361.595],
  ["M9", 66.800, 365.595],
  ["M9", 66.800, 369.595],
  ["M9", 56.000, 357.595],
  ["M9", 56.000, 361.595],
  ["M9", 56.000, 365.595],
  ["M9", 56.000, 369.595],
  ["M9", 110.000, 7.595],
  ["M9", 110.000, 11.595],
  ["M9", 110.000, 15.595],
  ["M9", 110.000, 19.595],
  ["M9", 110.000, 57.595],
  ["M9", 110.000, 61.595],
  ["M9", 110.000, 65.595],
  ["M9", 110.000, 69.595],
  ["M9", 110.000, 107.595],
  ["M9", 110.000, 111.595],
  ["M9", 110.000, 115.595],
  ["M9", 110.000, 119.595],
  ["M9", 110.000, 157.595],
  ["M9", 110.000, 161.595],
  ["M9", 110.000, 165.595],
  ["M9", 110.000, 169.595],
  ["M9", 110.000, 207.595],
  ["M9", 110.000, 211.595],
  ["M9", 110.000, 215.595],
  ["M9", 110.000, 219.595],
  ["M9", 110.000, 257.595],
  ["M9", 110.000, 261.595],
  ["M9", 110.000, 265.595],
  ["M9", 110.000, 269.595],
  ["M9", 110.000, 307.595],
  ["M9", 110.000, 311.595],
  ["M9", 110.000, 315.595],
  ["M9", 110.000, 319.595],
  ["M9", 110.000, 357.595],
  ["M9", 110.000, 361.595],
  ["M9", 110.000, 365.595],
  ["M9", 110.000, 369.595],
  ["M9", 164.000, 7.595],
  ["M9", 164.000, 11.595],
  ["M9", 164.000, 15.595],
  ["M9", 164.000, 19.595],
  ["M9", 153.200, 7.595],
  ["M9", 153.200, 11.595],
  ["M9", 153.200, 15.595],
  ["M9", 153.200, 19.595],
  ["M9", 164.000, 57.595],
  ["M9", 164.000, 61.595],
  ["M9", 164.000, 65.595],
  ["M9", 164.000, 69.595],
  ["M9", 153.200, 57.595],
  ["M9", 153.200, 61.595],
  ["M9", 153.200, 65.595],
  ["M9", 153.200, 69.595],
  ["M9", 164.000, 107.595],
  ["M9", 164.000, 111.595],
  ["M9", 164.000, 115.595],
  ["M9", 164.000, 119.595],
  ["M9", 153.200, 107.595],
  ["M9", 153.200, 111.595],
  ["M9", 153.200, 115.595],
  ["M9", 153.200, 119.595],
  ["M9", 164.000, 157.595],
  ["M9", 164.000, 161.595],
  ["M9", 164.000, 165.595],
  ["M9", 164.000, 169.595],
  ["M9", 153.200, 157.595],
  ["M9", 153.200, 161.595],
  ["M9", 153.200, 165.595],
  ["M9", 153.200, 169.595],
  ["M9", 164.000, 207.595],
  ["M9", 164.000, 211.595],
  ["M9", 164.000, 215.595],
  ["M9", 164.000, 219.595],
  ["M9", 153.200, 207.595],
  ["M9", 153.200, 211.595],
  ["M9", 153.200, 215.595],
  ["M9", 153.200, 219.595],
  ["M9", 164.000, 257.595],
  ["M9", 164.000, 261.595],
  ["M9", 164.000, 265.595],
  ["M9", 164.000, 269.595],
  ["M9", 153.200, 257.595],
  ["M9", 153.200, 261.595],
  ["M9", 153.200, 265.595],
  ["M9", 153.200, 269.595],
  ["M9", 164.000, 307.595],
  ["M9", 164.000, 311.595],
  ["M9", 164.000, 315.595],
  ["M9", 164.000, 319.595],
  ["M9", 153.200, 307.595],
  ["M9", 153.200, 311.595],
  ["M9", 153.200, 315.595],
  ["M9", 153.200, 319.595],
  ["M9", 164.000, 357.595],
  ["M9", 164.000, 361.595],
  ["M9", 164.000, 365.595],
  ["M9", 164.000, 369.595],
  ["M9", 153.200, 357.595],
  ["M9", 153.200, 361.595],
  ["M9", 153.200, 365.595],
  ["M9", 153.200, 369.595],
  ["M9", 218.000, 7.595],
  ["M9", 218.000, 11.595],
  ["M9", 218.000, 15.595],
  ["M9", 218.000, 19.595],
  ["M9", 207.200, 7.595],
  ["M9", 207.200, 11.595],
  ["M9", 207.200, 15.595],
  ["M9", 207.200, 19.595],
  ["M9", 218.000, 57.595],
  ["M9", 218.000, 61.595],
  ["M9", 218.000, 65.595],
  ["M9", 218.000, 69.595],
  ["M9", 207.200, 57.595],
  ["M9", 207.200, 61.595],
  ["M9", 207.200, 65.595],
  ["M9", 207.200, 69.595],
  ["M9", 218.000, 107.595],
  ["M9", 218.000, 111.595],
  ["M9", 218.000, 115.595],
  ["M9", 218.000, 119.595],
  ["M9", 207.200, 107.595],
  ["M9", 207.200, 111.595],
  ["M9", 207.200, 115.595],
  ["M9", 207.200, 119.595],
  ["M9", 218.000, 157.595],
  ["M9", 218.000, 161.595],
  ["M9", 218.000, 165.595],
  ["M9", 218.000, 169.595],
  ["M9", 207.200, 157.595],
  ["M9", 207.200, 161.595],
  ["M9", 207.200, 165.595],
  ["M9", 207.200, 169.595],
  ["M9", 218.000, 207.595],
  ["M9", 218.000, 211.595],
  ["M9", 218.000, 215.595],
  ["M9", 218.000, 219.595],
  ["M9", 207.200, 207.595],
  ["M9", 207.200, 211.595],
  ["M9", 207.200, 215.595],
  ["M9", 207.200, 219.595],
  ["M9", 218.000, 257.595],
  ["M9", 218.000, 261.595],
  ["M9", 218.000, 265.595],
  ["M9", 218.000, 269.595],
  ["M9", 207.200, 257.595],
  ["M9", 207.200, 261.595],
  ["M9", 207.200, 265.595],
  ["M9", 207.200, 269.595],
  ["M9", 218.000, 307.595],
  ["M9", 218.000, 311.595],
  ["M9", 218.000, 315.595],
  ["M9", 218.000, 319.595],
  ["M9", 207.200, 307.595],
  ["M9", 207.200, 311.595],
  ["M9", 207.200, 315.595],
  ["M9", 207.200, 319.595],
  ["M9", 218.000, 357.595],
  ["M9", 218.000, 361.595],
  ["M9", 218.000, 365.595],
  ["M9", 218.000, 369.595],
  ["M9", 207.200, 357.595],
  ["M9", 207.200, 361.595],
  ["M9", 207.200, 365.595],
  ["M9", 207.200, 369.595],
  ["M9", 261.200, 7.595],
  ["M9", 261.200, 11.595],
  ["M9", 261.200, 15.595],
  ["M9", 261.200, 19.595],
  ["M9", 261.200, 57.595],
  ["M9", 261.200, 61.595],
  ["M9", 261.200, 65.595],
  ["M9", 261.200, 69.595],
  ["M9", 261.200, 107.595],
  ["M9", 261.200, 111.595],
  ["M9", 261.200, 115.595],
  ["M9", 261.200, 119.595],
  ["M9", 261.200, 157.595],
  ["M9", 261.200, 161.595],
  ["M9", 261.200, 165.595],
  ["M9", 261.200, 169.595],
  ["M9", 261.200, 207.595],
  ["M9", 261.200, 211.595],
  ["M9", 261.200, 215.595],
  ["M9", 261.200, 219.595],
  ["M9", 261.200, 257.595],
  ["M9", 261.200, 261.595],
  ["M9", 261.200, 265.595],
  ["M9", 261.200, 269.595],
  ["M9", 261.200, 307.595],
  ["M9", 261.200, 311.595],
  ["M9", 261.200, 315.595],
  ["M9", 261.200, 319.595],
  ["M9", 261.200, 357.595],
  ["M9", 261.200, 361.595],
  ["M9", 261.200, 365.595],
  ["M9", 261.200, 369.595],
]
