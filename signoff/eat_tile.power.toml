# Bump sources of eat_tile, written by flow/scripts/tile_bumps.tcl from the floorplan grid
# Each 16 um bump is fed at four points on every M9 strap of its rail beneath it.
[power]
sources.VDD = [
  ["M9", 26.400, 26.875],
  ["M9", 26.400, 30.875],
  ["M9", 26.400, 34.875],
  ["M9", 26.400, 38.875],
  ["M9", 26.400, 76.875],
  ["M9", 26.400, 80.875],
  ["M9", 26.400, 84.875],
  ["M9", 26.400, 88.875],
  ["M9", 26.400, 126.875],
  ["M9", 26.400, 130.875],
  ["M9", 26.400, 134.875],
  ["M9", 26.400, 138.875],
  ["M9", 26.400, 176.875],
  ["M9", 26.400, 180.875],
  ["M9", 26.400, 184.875],
  ["M9", 26.400, 188.875],
  ["M9", 26.400, 226.875],
  ["M9", 26.400, 230.875],
  ["M9", 26.400, 234.875],
  ["M9", 26.400, 238.875],
  ["M9", 26.400, 276.875],
  ["M9", 26.400, 280.875],
  ["M9", 26.400, 284.875],
  ["M9", 26.400, 288.875],
  ["M9", 26.400, 326.875],
  ["M9", 26.400, 330.875],
  ["M9", 26.400, 334.875],
  ["M9", 26.400, 338.875],
  ["M9", 26.400, 376.875],
  ["M9", 26.400, 380.875],
  ["M9", 26.400, 384.875],
  ["M9", 26.400, 388.875],
  ["M9", 26.400, 426.875],
  ["M9", 26.400, 430.875],
  ["M9", 26.400, 434.875],
  ["M9", 26.400, 438.875],
  ["M9", 80.400, 26.875],
  ["M9", 80.400, 30.875],
  ["M9", 80.400, 34.875],
  ["M9", 80.400, 38.875],
  ["M9", 69.600, 26.875],
  ["M9", 69.600, 30.875],
  ["M9", 69.600, 34.875],
  ["M9", 69.600, 38.875],
  ["M9", 80.400, 76.875],
  ["M9", 80.400, 80.875],
  ["M9", 80.400, 84.875],
  ["M9", 80.400, 88.875],
  ["M9", 69.600, 76.875],
  ["M9", 69.600, 80.875],
  ["M9", 69.600, 84.875],
  ["M9", 69.600, 88.875],
  ["M9", 80.400, 126.875],
  ["M9", 80.400, 130.875],
  ["M9", 80.400, 134.875],
  ["M9", 80.400, 138.875],
  ["M9", 69.600, 126.875],
  ["M9", 69.600, 130.875],
  ["M9", 69.600, 134.875],
  ["M9", 69.600, 138.875],
  ["M9", 80.400, 176.875],
  ["M9", 80.400, 180.875],
  ["M9", 80.400, 184.875],
  ["M9", 80.400, 188.875],
  ["M9", 69.600, 176.875],
  ["M9", 69.600, 180.875],
  ["M9", 69.600, 184.875],
  ["M9", 69.600, 188.875],
  ["M9", 80.400, 226.875],
  ["M9", 80.400, 230.875],
  ["M9", 80.400, 234.875],
  ["M9", 80.400, 238.875],
  ["M9", 69.600, 226.875],
  ["M9", 69.600, 230.875],
  ["M9", 69.600, 234.875],
  ["M9", 69.600, 238.875],
  ["M9", 80.400, 276.875],
  ["M9", 80.400, 280.875],
  ["M9", 80.400, 284.875],
  ["M9", 80.400, 288.875],
  ["M9", 69.600, 276.875],
  ["M9", 69.600, 280.875],
  ["M9", 69.600, 284.875],
  ["M9", 69.600, 288.875],
  ["M9", 80.400, 326.875],
  ["M9", 80.400, 330.875],
  ["M9", 80.400, 334.875],
  ["M9", 80.400, 338.875],
  ["M9", 69.600, 326.875],
  ["M9", 69.600, 330.875],
  ["M9", 69.600, 334.875],
  ["M9", 69.600, 338.875],
  ["M9", 80.400, 376.875],
  ["M9", 80.400, 380.875],
  ["M9", 80.400, 384.875],
  ["M9", 80.400, 388.875],
  ["M9", 69.600, 376.875],
  ["M9", 69.600, 380.875],
  ["M9", 69.600, 384.875],
  ["M9", 69.600, 388.875],
  ["M9", 80.400, 426.875],
  ["M9", 80.400, 430.875],
  ["M9", 80.400, 434.875],
  ["M9", 80.400, 438.875],
  ["M9", 69.600, 426.875],
  ["M9", 69.600, 430.875],
  ["M9", 69.600, 434.875],
  ["M9", 69.600, 438.875],
  ["M9", 134.400, 26.875],
  ["M9", 134.400, 30.875],
  ["M9", 134.400, 34.875],
  ["M9", 134.400, 38.875],
  ["M9", 123.600, 26.875],
  ["M9", 123.600, 30.875],
  ["M9", 123.600, 34.875],
  ["M9", 123.600, 38.875],
  ["M9", 134.400, 76.875],
  ["M9", 134.400, 80.875],
  ["M9", 134.400, 84.875],
  ["M9", 134.400, 88.875],
  ["M9", 123.600, 76.875],
  ["M9", 123.600, 80.875],
  ["M9", 123.600, 84.875],
  ["M9", 123.600, 88.875],
  ["M9", 134.400, 126.875],
  ["M9", 134.400, 130.875],
  ["M9", 134.400, 134.875],
  ["M9", 134.400, 138.875],
  ["M9", 123.600, 126.875],
  ["M9", 123.600, 130.875],
  ["M9", 123.600, 134.875],
  ["M9", 123.600, 138.875],
  ["M9", 134.400, 176.875],
  ["M9", 134.400, 180.875],
  ["M9", 134.400, 184.875],
  ["M9", 134.400, 188.875],
  ["M9", 123.600, 176.875],
  ["M9", 123.600, 180.875],
  ["M9", 123.600, 184.875],
  ["M9", 123.600, 188.875],
  ["M9", 134.400, 226.875],
  ["M9", 134.400, 230.875],
  ["M9", 134.400, 234.875],
  ["M9", 134.400, 238.875],
  ["M9", 123.600, 226.875],
  ["M9", 123.600, 230.875],
  ["M9", 123.600, 234.875],
  ["M9", 123.600, 238.875],
  ["M9", 134.400, 276.875],
  ["M9", 134.400, 280.875],
  ["M9", 134.400, 284.875],
  ["M9", 134.400, 288.875],
  ["M9", 123.600, 276.875],
  ["M9", 123.600, 280.875],
  ["M9", 123.600, 284.875],
  ["M9", 123.600, 288.875],
  ["M9", 134.400, 326.875],
  ["M9", 134.400, 330.875],
  ["M9", 134.400, 334.875],
  ["M9", 134.400, 338.875],
  ["M9", 123.600, 326.875],
  ["M9", 123.600, 330.875],
  ["M9", 123.600, 334.875],
  ["M9", 123.600, 338.875],
  ["M9", 134.400, 376.875],
  ["M9", 134.400, 380.875],
  ["M9", 134.400, 384.875],
  ["M9", 134.400, 388.875],
  ["M9", 123.600, 376.875],
  ["M9", 123.600, 380.875],
  ["M9", 123.600, 384.875],
  ["M9", 123.600, 388.875],
  ["M9", 134.400, 426.875],
  ["M9", 134.400, 430.875],
  ["M9", 134.400, 434.875],
  ["M9", 134.400, 438.875],
  ["M9", 123.600, 426.875],
  ["M9", 123.600, 430.875],
  ["M9", 123.600, 434.875],
  ["M9", 123.600, 438.875],
  ["M9", 177.600, 26.875],
  ["M9", 177.600, 30.875],
  ["M9", 177.600, 34.875],
  ["M9", 177.600, 38.875],
  ["M9", 177.600, 76.875],
  ["M9", 177.600, 80.875],
  ["M9", 177.600, 84.875],
  ["M9", 177.600, 88.875],
  ["M9", 177.600, 126.875],
  ["M9", 177.600, 130.875],
  ["M9", 177.600, 134.875],
  ["M9", 177.600, 138.875],
  ["M9", 177.600, 176.875],
  ["M9", 177.600, 180.875],
  ["M9", 177.600, 184.875],
  ["M9", 177.600, 188.875],
  ["M9", 177.600, 226.875],
  ["M9", 177.600, 230.875],
  ["M9", 177.600, 234.875],
  ["M9", 177.600, 238.875],
  ["M9", 177.600, 276.875],
  ["M9", 177.600, 280.875],
  ["M9", 177.600, 284.875],
  ["M9", 177.600, 288.875],
  ["M9", 177.600, 326.875],
  ["M9", 177.600, 330.875],
  ["M9", 177.600, 334.875],
  ["M9", 177.600, 338.875],
  ["M9", 177.600, 376.875],
  ["M9", 177.600, 380.875],
  ["M9", 177.600, 384.875],
  ["M9", 177.600, 388.875],
  ["M9", 177.600, 426.875],
  ["M9", 177.600, 430.875],
  ["M9", 177.600, 434.875],
  ["M9", 177.600, 438.875],
  ["M9", 231.600, 26.875],
  ["M9", 231.600, 30.875],
  ["M9", 231.600, 34.875],
  ["M9", 231.600, 38.875],
  ["M9", 220.800, 26.875],
  ["M9", 220.800, 30.875],
  ["M9", 220.800, 34.875],
  ["M9", 220.800, 38.875],
  ["M9", 231.600, 76.875],
  ["M9", 231.600, 80.875],
  ["M9", 231.600, 84.875],
  ["M9", 231.600, 88.875],
  ["M9", 220.800, 76.875],
  ["M9", 220.800, 80.875],
  ["M9", 220.800, 84.875],
  ["M9", 220.800, 88.875],
  ["M9", 231.600, 126.875],
  ["M9", 231.600, 130.875],
  ["M9", 231.600, 134.875],
  ["M9", 231.600, 138.875],
  ["M9", 220.800, 126.875],
  ["M9", 220.800, 130.875],
  ["M9", 220.800, 134.875],
  ["M9", 220.800, 138.875],
  ["M9", 231.600, 176.875],
  ["M9", 231.600, 180.875],
  ["M9", 231.600, 184.875],
  ["M9", 231.600, 188.875],
  ["M9", 220.800, 176.875],
  ["M9", 220.800, 180.875],
  ["M9", 220.800, 184.875],
  ["M9", 220.800, 188.875],
  ["M9", 231.600, 226.875],
  ["M9", 231.600, 230.875],
  ["M9", 231.600, 234.875],
  ["M9", 231.600, 238.875],
  ["M9", 220.800, 226.875],
  ["M9", 220.800, 230.875],
  ["M9", 220.800, 234.875],
  ["M9", 220.800, 238.875],
  ["M9", 231.600, 276.875],
  ["M9", 231.600, 280.875],
  ["M9", 231.600, 284.875],
  ["M9", 231.600, 288.875],
  ["M9", 220.800, 276.875],
  ["M9", 220.800, 280.875],
  ["M9", 220.800, 284.875],
  ["M9", 220.800, 288.875],
  ["M9", 231.600, 326.875],
  ["M9", 231.600, 330.875],
  ["M9", 231.600, 334.875],
  ["M9", 231.600, 338.875],
  ["M9", 220.800, 326.875],
  ["M9", 220.800, 330.875],
  ["M9", 220.800, 334.875],
  ["M9", 220.800, 338.875],
  ["M9", 231.600, 376.875],
  ["M9", 231.600, 380.875],
  ["M9", 231.600, 384.875],
  ["M9", 231.600, 388.875],
  ["M9", 220.800, 376.875],
  ["M9", 220.800, 380.875],
  ["M9", 220.800, 384.875],
  ["M9", 220.800, 388.875],
  ["M9", 231.600, 426.875],
  ["M9", 231.600, 430.875],
  ["M9", 231.600, 434.875],
  ["M9", 231.600, 438.875],
  ["M9", 220.800, 426.875],
  ["M9", 220.800, 430.875],
  ["M9", 220.800, 434.875],
  ["M9", 220.800, 438.875],
  ["M9", 285.600, 26.875],
  ["M9", 285.600, 30.875],
  ["M9", 285.600, 34.875],
  ["M9", 285.600, 38.875],
  ["M9", 274.800, 26.875],
  ["M9", 274.800, 30.875],
  ["M9", 274.800, 34.875],
  ["M9", 274.800, 38.875],
  ["M9", 285.600, 76.875],
  ["M9", 285.600, 80.875],
  ["M9", 285.600, 84.875],
  ["M9", 285.600, 88.875],
  ["M9", 274.800, 76.875],
  ["M9", 274.800, 80.875],
  ["M9", 274.800, 84.875],
  ["M9", 274.800, 88.875],
  ["M9", 285.600, 126.875],
  ["M9", 285.600, 130.875],
  ["M9", 285.600, 134.875],
  ["M9", 285.600, 138.875],
  ["M9", 274.800, 126.875],
  ["M9", 274.800, 130.875],
  ["M9", 274.800, 134.875],
  ["M9", 274.800, 138.875],
  ["M9", 285.600, 176.875],
  ["M9", 285.600, 180.875],
  ["M9", 285.600, 184.875],
  ["M9", 285.600, 188.875],
  ["M9", 274.800, 176.875],
  ["M9", 274.800, 180.875],
  ["M9", 274.800, 184.875],
  ["M9", 274.800, 188.875],
  ["M9", 285.600, 226.875],
  ["M9", 285.600, 230.875],
  ["M9", 285.600, 234.875],
  ["M9", 285.600, 238.875],
  ["M9", 274.800, 226.875],
  ["M9", 274.800, 230.875],
  ["M9", 274.800, 234.875],
  ["M9", 274.800, 238.875],
  ["M9", 285.600, 276.875],
  ["M9", 285.600, 280.875],
  ["M9", 285.600, 284.875],
  ["M9", 285.600, 288.875],
  ["M9", 274.800, 276.875],
  ["M9", 274.800, 280.875],
  ["M9", 274.800, 284.875],
  ["M9", 274.800, 288.875],
  ["M9", 285.600, 326.875],
  ["M9", 285.600, 330.875],
  ["M9", 285.600, 334.875],
  ["M9", 285.600, 338.875],
  ["M9", 274.800, 326.875],
  ["M9", 274.800, 330.875],
  ["M9", 274.800, 334.875],
  ["M9", 274.800, 338.875],
  ["M9", 285.600, 376.875],
  ["M9", 285.600, 380.875],
  ["M9", 285.600, 384.875],
  ["M9", 285.600, 388.875],
  ["M9", 274.800, 376.875],
  ["M9", 274.800, 380.875],
  ["M9", 274.800, 384.875],
  ["M9", 274.800, 388.875],
  ["M9", 285.600, 426.875],
  ["M9", 285.600, 430.875],
  ["M9", 285.600, 434.875],
  ["M9", 285.600, 438.875],
  ["M9", 274.800, 426.875],
  ["M9", 274.800, 430.875],
  ["M9", 274.800, 434.875],
  ["M9", 274.800, 438.875],
  ["M9", 328.800, 26.875],
  ["M9", 328.800, 30.875],
  ["M9", 328.800, 34.875],
  ["M9", 328.800, 38.875],
  ["M9", 328.800, 76.875],
  ["M9", 328.800, 80.875],
  ["M9", 328.800, 84.875],
  ["M9", 328.800, 88.875],
  ["M9", 328.800, 126.875],
  ["M9", 328.800, 130.875],
  ["M9", 328.800, 134.875],
  ["M9", 328.800, 138.875],
  ["M9", 328.800, 176.875],
  ["M9", 328.800, 180.875],
  ["M9", 328.800, 184.875],
  ["M9", 328.800, 188.875],
  ["M9", 328.800, 226.875],
  ["M9", 328.800, 230.875],
  ["M9", 328.800, 234.875],
  ["M9", 328.800, 238.875],
  ["M9", 328.800, 276.875],
  ["M9", 328.800, 280.875],
  ["M9", 328.800, 284.875],
  ["M9", 328.800, 288.875],
  ["M9", 328.800, 326.875],
  ["M9", 328.800, 330.875],
  ["M9", 328.800, 334.875],
  ["M9", 328.800, 338.875],
  ["M9", 328.800, 376.875],
  ["M9", 328.800, 380.875],
  ["M9", 328.800, 384.875],
  ["M9", 328.800, 388.875],
  ["M9", 328.800, 426.875],
  ["M9", 328.800, 430.875],
  ["M9", 328.800, 434.875],
  ["M9", 328.800, 438.875],
]
sources.VSS = [
  ["M9", 56.000, 51.875],
  ["M9", 56.000, 55.875],
  ["M9", 56.000, 59.875],
  ["M9", 56.000, 63.875],
  ["M9", 45.200, 51.875],
  ["M9", 45.200, 55.875],
  ["M9", 45.200, 59.875],
  ["M9", 45.200, 63.875],
  ["M9", 56.000, 101.875],
  ["M9", 56.000, 105.875],
  ["M9", 56.000, 109.875],
  ["M9", 56.000, 113.875],
  ["M9", 45.200, 101.875],
  ["M9", 45.200, 105.875],
  ["M9", 45.200, 109.875],
  ["M9", 45.200, 113.875],
  ["M9", 56.000, 151.875],
  ["M9", 56.000, 155.875],
  ["M9", 56.000, 159.875],
  ["M9", 56.000, 163.875],
  ["M9", 45.200, 151.875],
  ["M9", 45.200, 155.875],
  ["M9", 45.200, 159.875],
  ["M9", 45.200, 163.875],
  ["M9", 56.000, 201.875],
  ["M9", 56.000, 205.875],
  ["M9", 56.000, 209.875],
  ["M9", 56.000, 213.875],
  ["M9", 45.200, 201.875],
  ["M9", 45.200, 205.875],
  ["M9", 45.200, 209.875],
  ["M9", 45.200, 213.875],
  ["M9", 56.000, 251.875],
  ["M9", 56.000, 255.875],
  ["M9", 56.000, 259.875],
  ["M9", 56.000, 263.875],
  ["M9", 45.200, 251.875],
  ["M9", 45.200, 255.875],
  ["M9", 45.200, 259.875],
  ["M9", 45.200, 263.875],
  ["M9", 56.000, 301.875],
  ["M9", 56.000, 305.875],
  ["M9", 56.000, 309.875],
  ["M9", 56.000, 313.875],
  ["M9", 45.200, 301.875],
  ["M9", 45.200, 305.875],
  ["M9", 45.200, 309.875],
  ["M9", 45.200, 313.875],
  ["M9", 56.000, 351.875],
  ["M9", 56.000, 355.875],
  ["M9", 56.000, 359.875],
  ["M9", 56.000, 363.875],
  ["M9", 45.200, 351.875],
  ["M9", 45.200, 355.875],
  ["M9", 45.200, 359.875],
  ["M9", 45.200, 363.875],
  ["M9", 56.000, 401.875],
  ["M9", 56.000, 405.875],
  ["M9", 56.000, 409.875],
  ["M9", 56.000, 413.875],
  ["M9", 45.200, 401.875],
  ["M9", 45.200, 405.875],
  ["M9", 45.200, 409.875],
  ["M9", 45.200, 413.875],
  ["M9", 110.000, 51.875],
  ["M9", 110.000, 55.875],
  ["M9", 110.000, 59.875],
  ["M9", 110.000, 63.875],
  ["M9", 99.200, 51.875],
  ["M9", 99.200, 55.875],
  ["M9", 99.200, 59.875],
  ["M9", 99.200, 63.875],
  ["M9", 110.000, 101.875],
  ["M9", 110.000, 105.875],
  ["M9", 110.000, 109.875],
  ["M9", 110.000, 113.875],
  ["M9", 99.200, 101.875],
  ["M9", 99.200, 105.875],
  ["M9", 99.200, 109.875],
  ["M9", 99.200, 113.875],
  ["M9", 110.000, 151.875],
  ["M9", 110.000, 155.875],
  ["M9", 110.000, 159.875],
  ["M9", 110.000, 163.875],
  ["M9", 99.200, 151.875],
  ["M9", 99.200, 155.875],
  ["M9", 99.200, 159.875],
  ["M9", 99.200, 163.875],
  ["M9", 110.000, 201.875],
  ["M9", 110.000, 205.875],
  ["M9", 110.000, 209.875],
  ["M9", 110.000, 213.875],
  ["M9", 99.200, 201.875],
  ["M9", 99.200, 205.875],
  ["M9", 99.200, 209.875],
  ["M9", 99.200, 213.875],
  ["M9", 110.000, 251.875],
  ["M9", 110.000, 255.875],
  ["M9", 110.000, 259.875],
  ["M9", 110.000, 263.875],
  ["M9", 99.200, 251.875],
  ["M9", 99.200, 255.875],
  ["M9", 99.200, 259.875],
  ["M9", 99.200, 263.875],
  ["M9", 110.000, 301.875],
  ["M9", 110.000, 305.875],
  ["M9", 110.000, 309.875],
  ["M9", 110.000, 313.875],
  ["M9", 99.200, 301.875],
  ["M9", 99.200, 305.875],
  ["M9", 99.200, 309.875],
  ["M9", 99.200, 313.875],
  ["M9", 110.000, 351.875],
  ["M9", 110.000, 355.875],
  ["M9", 110.000, 359.875],
  ["M9", 110.000, 363.875],
  ["M9", 99.200, 351.875],
  ["M9", 99.200, 355.875],
  ["M9", 99.200, 359.875],
  ["M9", 99.200, 363.875],
  ["M9", 110.000, 401.875],
  ["M9", 110.000, 405.875],
  ["M9", 110.000, 409.875],
  ["M9", 110.000, 413.875],
  ["M9", 99.200, 401.875],
  ["M9", 99.200, 405.875],
  ["M9", 99.200, 409.875],
  ["M9", 99.200, 413.875],
  ["M9", 153.200, 51.875],
  ["M9", 153.200, 55.875],
  ["M9", 153.200, 59.875],
  ["M9", 153.200, 63.875],
  ["M9", 153.200, 101.875],
  ["M9", 153.200, 105.875],
  ["M9", 153.200, 109.875],
  ["M9", 153.200, 113.875],
  ["M9", 153.200, 151.875],
  ["M9", 153.200, 155.875],
  ["M9", 153.200, 159.875],
  ["M9", 153.200, 163.875],
  ["M9", 153.200, 201.875],
  ["M9", 153.200, 205.875],
  ["M9", 153.200, 209.875],
  ["M9", 153.200, 213.875],
  ["M9", 153.200, 251.875],
  ["M9", 153.200, 255.875],
  ["M9", 153.200, 259.875],
  ["M9", 153.200, 263.875],
  ["M9", 153.200, 301.875],
  ["M9", 153.200, 305.875],
  ["M9", 153.200, 309.875],
  ["M9", 153.200, 313.875],
  ["M9", 153.200, 351.875],
  ["M9", 153.200, 355.875],
  ["M9", 153.200, 359.875],
  ["M9", 153.200, 363.875],
  ["M9", 153.200, 401.875],
  ["M9", 153.200, 405.875],
  ["M9", 153.200, 409.875],
  ["M9", 153.200, 413.875],
  ["M9", 207.200, 51.875],
  ["M9", 207.200, 55.875],
  ["M9", 207.200, 59.875],
  ["M9", 207.200, 63.875],
  ["M9", 196.400, 51.875],
  ["M9", 196.400, 55.875],
  ["M9", 196.400, 59.875],
  ["M9", 196.400, 63.875],
  ["M9", 207.200, 101.875],
  ["M9", 207.200, 105.875],
  ["M9", 207.200, 109.875],
  ["M9", 207.200, 113.875],
  ["M9", 196.400, 101.875],
  ["M9", 196.400, 105.875],
  ["M9", 196.400, 109.875],
  ["M9", 196.400, 113.875],
  ["M9", 207.200, 151.875],
  ["M9", 207.200, 155.875],
  ["M9", 207.200, 159.875],
  ["M9", 207.200, 163.875],
  ["M9", 196.400, 151.875],
  ["M9", 196.400, 155.875],
  ["M9", 196.400, 159.875],
  ["M9", 196.400, 163.875],
  ["M9", 207.200, 201.875],
  ["M9", 207.200, 205.875],
  ["M9", 207.200, 209.875],
  ["M9", 207.200, 213.875],
  ["M9", 196.400, 201.875],
  ["M9", 196.400, 205.875],
  ["M9", 196.400, 209.875],
  ["M9", 196.400, 213.875],
  ["M9", 207.200, 251.875],
  ["M9", 207.200, 255.875],
  ["M9", 207.200, 259.875],
  ["M9", 207.200, 263.875],
  ["M9", 196.400, 251.875],
  ["M9", 196.400, 255.875],
  ["M9", 196.400, 259.875],
  ["M9", 196.400, 263.875],
  ["M9", 207.200, 301.875],
  ["M9", 207.200, 305.875],
  ["M9", 207.200, 309.875],
  ["M9", 207.200, 313.875],
  ["M9", 196.400, 301.875],
  ["M9", 196.400, 305.875],
  ["M9", 196.400, 309.875],
  ["M9", 196.400, 313.875],
  ["M9", 207.200, 351.875],
  ["M9", 207.200, 355.875],
  ["M9", 207.200, 359.875],
  ["M9", 207.200, 363.875],
  ["M9", 196.400, 351.875],
  ["M9", 196.400, 355.875],
  ["M9", 196.400, 359.875],
  ["M9", 196.400, 363.875],
  ["M9", 207.200, 401.875],
  ["M9", 207.200, 405.875],
  ["M9", 207.200, 409.875],
  ["M9", 207.200, 413.875],
  ["M9", 196.400, 401.875],
  ["M9", 196.400, 405.875],
  ["M9", 196.400, 409.875],
  ["M9", 196.400, 413.875],
  ["M9", 261.200, 51.875],
  ["M9", 261.200, 55.875],
  ["M9", 261.200, 59.875],
  ["M9", 261.200, 63.875],
  ["M9", 250.400, 51.875],
  ["M9", 250.400, 55.875],
  ["M9", 250.400, 59.875],
  ["M9", 250.400, 63.875],
  ["M9", 261.200, 101.875],
  ["M9", 261.200, 105.875],
  ["M9", 261.200, 109.875],
  ["M9", 261.200, 113.875],
  ["M9", 250.400, 101.875],
  ["M9", 250.400, 105.875],
  ["M9", 250.400, 109.875],
  ["M9", 250.400, 113.875],
  ["M9", 261.200, 151.875],
  ["M9", 261.200, 155.875],
  ["M9", 261.200, 159.875],
  ["M9", 261.200, 163.875],
  ["M9", 250.400, 151.875],
  ["M9", 250.400, 155.875],
  ["M9", 250.400, 159.875],
  ["M9", 250.400, 163.875],
  ["M9", 261.200, 201.875],
  ["M9", 261.200, 205.875],
  ["M9", 261.200, 209.875],
  ["M9", 261.200, 213.875],
  ["M9", 250.400, 201.875],
  ["M9", 250.400, 205.875],
  ["M9", 250.400, 209.875],
  ["M9", 250.400, 213.875],
  ["M9", 261.200, 251.875],
  ["M9", 261.200, 255.875],
  ["M9", 261.200, 259.875],
  ["M9", 261.200, 263.875],
  ["M9", 250.400, 251.875],
  ["M9", 250.400, 255.875],
  ["M9", 250.400, 259.875],
  ["M9", 250.400, 263.875],
  ["M9", 261.200, 301.875],
  ["M9", 261.200, 305.875],
  ["M9", 261.200, 309.875],
  ["M9", 261.200, 313.875],
  ["M9", 250.400, 301.875],
  ["M9", 250.400, 305.875],
  ["M9", 250.400, 309.875],
  ["M9", 250.400, 313.875],
  ["M9", 261.200, 351.875],
  ["M9", 261.200, 355.875],
  ["M9", 261.200, 359.875],
  ["M9", 261.200, 363.875],
  ["M9", 250.400, 351.875],
  ["M9", 250.400, 355.875],
  ["M9", 250.400, 359.875],
  ["M9", 250.400, 363.875],
  ["M9", 261.200, 401.875],
  ["M9", 261.200, 405.875],
  ["M9", 261.200, 409.875],
  ["M9", 261.200, 413.875],
  ["M9", 250.400, 401.875],
  ["M9", 250.400, 405.875],
  ["M9", 250.400, 409.875],
  ["M9", 250.400, 413.875],
  ["M9", 304.400, 51.875],
  ["M9", 304.400, 55.875],
  ["M9", 304.400, 59.875],
  ["M9", 304.400, 63.875],
  ["M9", 304.400, 101.875],
  ["M9", 304.400, 105.875],
  ["M9", 304.400, 109.875],
  ["M9", 304.400, 113.875],
  ["M9", 304.400, 151.875],
  ["M9", 304.400, 155.875],
  ["M9", 304.400, 159.875],
  ["M9", 304.400, 163.875],
  ["M9", 304.400, 201.875],
  ["M9", 304.400, 205.875],
  ["M9", 304.400, 209.875],
  ["M9", 304.400, 213.875],
  ["M9", 304.400, 251.875],
  ["M9", 304.400, 255.875],
  ["M9", 304.400, 259.875],
  ["M9", 304.400, 263.875],
  ["M9", 304.400, 301.875],
  ["M9", 304.400, 305.875],
  ["M9", 304.400, 309.875],
  ["M9", 304.400, 313.875],
  ["M9", 304.400, 351.875],
  ["M9", 304.400, 355.875],
  ["M9", 304.400, 359.875],
  ["M9", 304.400, 363.875],
  ["M9", 304.400, 401.875],
  ["M9", 304.400, 405.875],
  ["M9", 304.400, 409.875],
  ["M9", 304.400, 413.875],
]
