# Bump sources of eat_tile, written by flow/scripts/tile_bumps.tcl from the floorplan grid
# Each 16 um bump is fed at four points on every M9 strap of its rail beneath it.
[power]
sources.VDD = [
  ["M9", 26.400, 27.415],
  ["M9", 26.400, 31.415],
  ["M9", 26.400, 35.415],
  ["M9", 26.400, 39.415],
  ["M9", 26.400, 77.415],
  ["M9", 26.400, 81.415],
  ["M9", 26.400, 85.415],
  ["M9", 26.400, 89.415],
  ["M9", 26.400, 127.415],
  ["M9", 26.400, 131.415],
  ["M9", 26.400, 135.415],
  ["M9", 26.400, 139.415],
  ["M9", 26.400, 177.415],
  ["M9", 26.400, 181.415],
  ["M9", 26.400, 185.415],
  ["M9", 26.400, 189.415],
  ["M9", 26.400, 227.415],
  ["M9", 26.400, 231.415],
  ["M9", 26.400, 235.415],
  ["M9", 26.400, 239.415],
  ["M9", 26.400, 277.415],
  ["M9", 26.400, 281.415],
  ["M9", 26.400, 285.415],
  ["M9", 26.400, 289.415],
  ["M9", 26.400, 327.415],
  ["M9", 26.400, 331.415],
  ["M9", 26.400, 335.415],
  ["M9", 26.400, 339.415],
  ["M9", 26.400, 377.415],
  ["M9", 26.400, 381.415],
  ["M9", 26.400, 385.415],
  ["M9", 26.400, 389.415],
  ["M9", 26.400, 427.415],
  ["M9", 26.400, 431.415],
  ["M9", 26.400, 435.415],
  ["M9", 26.400, 439.415],
  ["M9", 80.400, 27.415],
  ["M9", 80.400, 31.415],
  ["M9", 80.400, 35.415],
  ["M9", 80.400, 39.415],
  ["M9", 69.600, 27.415],
  ["M9", 69.600, 31.415],
  ["M9", 69.600, 35.415],
  ["M9", 69.600, 39.415],
  ["M9", 80.400, 77.415],
  ["M9", 80.400, 81.415],
  ["M9", 80.400, 85.415],
  ["M9", 80.400, 89.415],
  ["M9", 69.600, 77.415],
  ["M9", 69.600, 81.415],
  ["M9", 69.600, 85.415],
  ["M9", 69.600, 89.415],
  ["M9", 80.400, 127.415],
  ["M9", 80.400, 131.415],
  ["M9", 80.400, 135.415],
  ["M9", 80.400, 139.415],
  ["M9", 69.600, 127.415],
  ["M9", 69.600, 131.415],
  ["M9", 69.600, 135.415],
  ["M9", 69.600, 139.415],
  ["M9", 80.400, 177.415],
  ["M9", 80.400, 181.415],
  ["M9", 80.400, 185.415],
  ["M9", 80.400, 189.415],
  ["M9", 69.600, 177.415],
  ["M9", 69.600, 181.415],
  ["M9", 69.600, 185.415],
  ["M9", 69.600, 189.415],
  ["M9", 80.400, 227.415],
  ["M9", 80.400, 231.415],
  ["M9", 80.400, 235.415],
  ["M9", 80.400, 239.415],
  ["M9", 69.600, 227.415],
  ["M9", 69.600, 231.415],
  ["M9", 69.600, 235.415],
  ["M9", 69.600, 239.415],
  ["M9", 80.400, 277.415],
  ["M9", 80.400, 281.415],
  ["M9", 80.400, 285.415],
  ["M9", 80.400, 289.415],
  ["M9", 69.600, 277.415],
  ["M9", 69.600, 281.415],
  ["M9", 69.600, 285.415],
  ["M9", 69.600, 289.415],
  ["M9", 80.400, 327.415],
  ["M9", 80.400, 331.415],
  ["M9", 80.400, 335.415],
  ["M9", 80.400, 339.415],
  ["M9", 69.600, 327.415],
  ["M9", 69.600, 331.415],
  ["M9", 69.600, 335.415],
  ["M9", 69.600, 339.415],
  ["M9", 80.400, 377.415],
  ["M9", 80.400, 381.415],
  ["M9", 80.400, 385.415],
  ["M9", 80.400, 389.415],
  ["M9", 69.600, 377.415],
  ["M9", 69.600, 381.415],
  ["M9", 69.600, 385.415],
  ["M9", 69.600, 389.415],
  ["M9", 80.400, 427.415],
  ["M9", 80.400, 431.415],
  ["M9", 80.400, 435.415],
  ["M9", 80.400, 439.415],
  ["M9", 69.600, 427.415],
  ["M9", 69.600, 431.415],
  ["M9", 69.600, 435.415],
  ["M9", 69.600, 439.415],
  ["M9", 134.400, 27.415],
  ["M9", 134.400, 31.415],
  ["M9", 134.400, 35.415],
  ["M9", 134.400, 39.415],
  ["M9", 123.600, 27.415],
  ["M9", 123.600, 31.415],
  ["M9", 123.600, 35.415],
  ["M9", 123.600, 39.415],
  ["M9", 134.400, 77.415],
  ["M9", 134.400, 81.415],
  ["M9", 134.400, 85.415],
  ["M9", 134.400, 89.415],
  ["M9", 123.600, 77.415],
  ["M9", 123.600, 81.415],
  ["M9", 123.600, 85.415],
  ["M9", 123.600, 89.415],
  ["M9", 134.400, 127.415],
  ["M9", 134.400, 131.415],
  ["M9", 134.400, 135.415],
  ["M9", 134.400, 139.415],
  ["M9", 123.600, 127.415],
  ["M9", 123.600, 131.415],
  ["M9", 123.600, 135.415],
  ["M9", 123.600, 139.415],
  ["M9", 134.400, 177.415],
  ["M9", 134.400, 181.415],
  ["M9", 134.400, 185.415],
  ["M9", 134.400, 189.415],
  ["M9", 123.600, 177.415],
  ["M9", 123.600, 181.415],
  ["M9", 123.600, 185.415],
  ["M9", 123.600, 189.415],
  ["M9", 134.400, 227.415],
  ["M9", 134.400, 231.415],
  ["M9", 134.400, 235.415],
  ["M9", 134.400, 239.415],
  ["M9", 123.600, 227.415],
  ["M9", 123.600, 231.415],
  ["M9", 123.600, 235.415],
  ["M9", 123.600, 239.415],
  ["M9", 134.400, 277.415],
  ["M9", 134.400, 281.415],
  ["M9", 134.400, 285.415],
  ["M9", 134.400, 289.415],
  ["M9", 123.600, 277.415],
  ["M9", 123.600, 281.415],
  ["M9", 123.600, 285.415],
  ["M9", 123.600, 289.415],
  ["M9", 134.400, 327.415],
  ["M9", 134.400, 331.415],
  ["M9", 134.400, 335.415],
  ["M9", 134.400, 339.415],
  ["M9", 123.600, 327.415],
  ["M9", 123.600, 331.415],
  ["M9", 123.600, 335.415],
  ["M9", 123.600, 339.415],
  ["M9", 134.400, 377.415],
  ["M9", 134.400, 381.415],
  ["M9", 134.400, 385.415],
  ["M9", 134.400, 389.415],
  ["M9", 123.600, 377.415],
  ["M9", 123.600, 381.415],
  ["M9", 123.600, 385.415],
  ["M9", 123.600, 389.415],
  ["M9", 134.400, 427.415],
  ["M9", 134.400, 431.415],
  ["M9", 134.400, 435.415],
  ["M9", 134.400, 439.415],
  ["M9", 123.600, 427.415],
  ["M9", 123.600, 431.415],
  ["M9", 123.600, 435.415],
  ["M9", 123.600, 439.415],
  ["M9", 177.600, 27.415],
  ["M9", 177.600, 31.415],
  ["M9", 177.600, 35.415],
  ["M9", 177.600, 39.415],
  ["M9", 177.600, 77.415],
  ["M9", 177.600, 81.415],
  ["M9", 177.600, 85.415],
  ["M9", 177.600, 89.415],
  ["M9", 177.600, 127.415],
  ["M9", 177.600, 131.415],
  ["M9", 177.600, 135.415],
  ["M9", 177.600, 139.415],
  ["M9", 177.600, 177.415],
  ["M9", 177.600, 181.415],
  ["M9", 177.600, 185.415],
  ["M9", 177.600, 189.415],
  ["M9", 177.600, 227.415],
  ["M9", 177.600, 231.415],
  ["M9", 177.600, 235.415],
  ["M9", 177.600, 239.415],
  ["M9", 177.600, 277.415],
  ["M9", 177.600, 281.415],
  ["M9", 177.600, 285.415],
  ["M9", 177.600, 289.415],
  ["M9", 177.600, 327.415],
  ["M9", 177.600, 331.415],
  ["M9", 177.600, 335.415],
  ["M9", 177.600, 339.415],
  ["M9", 177.600, 377.415],
  ["M9", 177.600, 381.415],
  ["M9", 177.600, 385.415],
  ["M9", 177.600, 389.415],
  ["M9", 177.600, 427.415],
  ["M9", 177.600, 431.415],
  ["M9", 177.600, 435.415],
  ["M9", 177.600, 439.415],
  ["M9", 231.600, 27.415],
  ["M9", 231.600, 31.415],
  ["M9", 231.600, 35.415],
  ["M9", 231.600, 39.415],
  ["M9", 220.800, 27.415],
  ["M9", 220.800, 31.415],
  ["M9", 220.800, 35.415],
  ["M9", 220.800, 39.415],
  ["M9", 231.600, 77.415],
  ["M9", 231.600, 81.415],
  ["M9", 231.600, 85.415],
  ["M9", 231.600, 89.415],
  ["M9", 220.800, 77.415],
  ["M9", 220.800, 81.415],
  ["M9", 220.800, 85.415],
  ["M9", 220.800, 89.415],
  ["M9", 231.600, 127.415],
  ["M9", 231.600, 131.415],
  ["M9", 231.600, 135.415],
  ["M9", 231.600, 139.415],
  ["M9", 220.800, 127.415],
  ["M9", 220.800, 131.415],
  ["M9", 220.800, 135.415],
  ["M9", 220.800, 139.415],
  ["M9", 231.600, 177.415],
  ["M9", 231.600, 181.415],
  ["M9", 231.600, 185.415],
  ["M9", 231.600, 189.415],
  ["M9", 220.800, 177.415],
  ["M9", 220.800, 181.415],
  ["M9", 220.800, 185.415],
  ["M9", 220.800, 189.415],
  ["M9", 231.600, 227.415],
  ["M9", 231.600, 231.415],
  ["M9", 231.600, 235.415],
  ["M9", 231.600, 239.415],
  ["M9", 220.800, 227.415],
  ["M9", 220.800, 231.415],
  ["M9", 220.800, 235.415],
  ["M9", 220.800, 239.415],
  ["M9", 231.600, 277.415],
  ["M9", 231.600, 281.415],
  ["M9", 231.600, 285.415],
  ["M9", 231.600, 289.415],
  ["M9", 220.800, 277.415],
  ["M9", 220.800, 281.415],
  ["M9", 220.800, 285.415],
  ["M9", 220.800, 289.415],
  ["M9", 231.600, 327.415],
  ["M9", 231.600, 331.415],
  ["M9", 231.600, 335.415],
  ["M9", 231.600, 339.415],
  ["M9", 220.800, 327.415],
  ["M9", 220.800, 331.415],
  ["M9", 220.800, 335.415],
  ["M9", 220.800, 339.415],
  ["M9", 231.600, 377.415],
  ["M9", 231.600, 381.415],
  ["M9", 231.600, 385.415],
  ["M9", 231.600, 389.415],
  ["M9", 220.800, 377.415],
  ["M9", 220.800, 381.415],
  ["M9", 220.800, 385.415],
  ["M9", 220.800, 389.415],
  ["M9", 231.600, 427.415],
  ["M9", 231.600, 431.415],
  ["M9", 231.600, 435.415],
  ["M9", 231.600, 439.415],
  ["M9", 220.800, 427.415],
  ["M9", 220.800, 431.415],
  ["M9", 220.800, 435.415],
  ["M9", 220.800, 439.415],
  ["M9", 285.600, 27.415],
  ["M9", 285.600, 31.415],
  ["M9", 285.600, 35.415],
  ["M9", 285.600, 39.415],
  ["M9", 274.800, 27.415],
  ["M9", 274.800, 31.415],
  ["M9", 274.800, 35.415],
  ["M9", 274.800, 39.415],
  ["M9", 285.600, 77.415],
  ["M9", 285.600, 81.415],
  ["M9", 285.600, 85.415],
  ["M9", 285.600, 89.415],
  ["M9", 274.800, 77.415],
  ["M9", 274.800, 81.415],
  ["M9", 274.800, 85.415],
  ["M9", 274.800, 89.415],
  ["M9", 285.600, 127.415],
  ["M9", 285.600, 131.415],
  ["M9", 285.600, 135.415],
  ["M9", 285.600, 139.415],
  ["M9", 274.800, 127.415],
  ["M9", 274.800, 131.415],
  ["M9", 274.800, 135.415],
  ["M9", 274.800, 139.415],
  ["M9", 285.600, 177.415],
  ["M9", 285.600, 181.415],
  ["M9", 285.600, 185.415],
  ["M9", 285.600, 189.415],
  ["M9", 274.800, 177.415],
  ["M9", 274.800, 181.415],
  ["M9", 274.800, 185.415],
  ["M9", 274.800, 189.415],
  ["M9", 285.600, 227.415],
  ["M9", 285.600, 231.415],
  ["M9", 285.600, 235.415],
  ["M9", 285.600, 239.415],
  ["M9", 274.800, 227.415],
  ["M9", 274.800, 231.415],
  ["M9", 274.800, 235.415],
  ["M9", 274.800, 239.415],
  ["M9", 285.600, 277.415],
  ["M9", 285.600, 281.415],
  ["M9", 285.600, 285.415],
  ["M9", 285.600, 289.415],
  ["M9", 274.800, 277.415],
  ["M9", 274.800, 281.415],
  ["M9", 274.800, 285.415],
  ["M9", 274.800, 289.415],
  ["M9", 285.600, 327.415],
  ["M9", 285.600, 331.415],
  ["M9", 285.600, 335.415],
  ["M9", 285.600, 339.415],
  ["M9", 274.800, 327.415],
  ["M9", 274.800, 331.415],
  ["M9", 274.800, 335.415],
  ["M9", 274.800, 339.415],
  ["M9", 285.600, 377.415],
  ["M9", 285.600, 381.415],
  ["M9", 285.600, 385.415],
  ["M9", 285.600, 389.415],
  ["M9", 274.800, 377.415],
  ["M9", 274.800, 381.415],
  ["M9", 274.800, 385.415],
  ["M9", 274.800, 389.415],
  ["M9", 285.600, 427.415],
  ["M9", 285.600, 431.415],
  ["M9", 285.600, 435.415],
  ["M9", 285.600, 439.415],
  ["M9", 274.800, 427.415],
  ["M9", 274.800, 431.415],
  ["M9", 274.800, 435.415],
  ["M9", 274.800, 439.415],
  ["M9", 328.800, 27.415],
  ["M9", 328.800, 31.415],
  ["M9", 328.800, 35.415],
  ["M9", 328.800, 39.415],
  ["M9", 328.800, 77.415],
  ["M9", 328.800, 81.415],
  ["M9", 328.800, 85.415],
  ["M9", 328.800, 89.415],
  ["M9", 328.800, 127.415],
  ["M9", 328.800, 131.415],
  ["M9", 328.800, 135.415],
  ["M9", 328.800, 139.415],
  ["M9", 328.800, 177.415],
  ["M9", 328.800, 181.415],
  ["M9", 328.800, 185.415],
  ["M9", 328.800, 189.415],
  ["M9", 328.800, 227.415],
  ["M9", 328.800, 231.415],
  ["M9", 328.800, 235.415],
  ["M9", 328.800, 239.415],
  ["M9", 328.800, 277.415],
  ["M9", 328.800, 281.415],
  ["M9", 328.800, 285.415],
  ["M9", 328.800, 289.415],
  ["M9", 328.800, 327.415],
  ["M9", 328.800, 331.415],
  ["M9", 328.800, 335.415],
  ["M9", 328.800, 339.415],
  ["M9", 328.800, 377.415],
  ["M9", 328.800, 381.415],
  ["M9", 328.800, 385.415],
  ["M9", 328.800, 389.415],
  ["M9", 328.800, 427.415],
  ["M9", 328.800, 431.415],
  ["M9", 328.800, 435.415],
  ["M9", 328.800, 439.415],
]
sources.VSS = [
  ["M9", 56.000, 2.415],
  ["M9", 56.000, 6.415],
  ["M9", 56.000, 10.415],
  ["M9", 56.000, 14.415],
  ["M9", 45.200, 2.415],
  ["M9", 45.200, 6.415],
  ["M9", 45.200, 10.415],
  ["M9", 45.200, 14.415],
  ["M9", 56.000, 52.415],
  ["M9", 56.000, 56.415],
  ["M9", 56.000, 60.415],
  ["M9", 56.000, 64.415],
  ["M9", 45.200, 52.415],
  ["M9", 45.200, 56.415],
  ["M9", 45.200, 60.415],
  ["M9", 45.200, 64.415],
  ["M9", 56.000, 102.415],
  ["M9", 56.000, 106.415],
  ["M9", 56.000, 110.415],
  ["M9", 56.000, 114.415],
  ["M9", 45.200, 102.415],
  ["M9", 45.200, 106.415],
  ["M9", 45.200, 110.415],
  ["M9", 45.200, 114.415],
  ["M9", 56.000, 152.415],
  ["M9", 56.000, 156.415],
  ["M9", 56.000, 160.415],
  ["M9", 56.000, 164.415],
  ["M9", 45.200, 152.415],
  ["M9", 45.200, 156.415],
  ["M9", 45.200, 160.415],
  ["M9", 45.200, 164.415],
  ["M9", 56.000, 202.415],
  ["M9", 56.000, 206.415],
  ["M9", 56.000, 210.415],
  ["M9", 56.000, 214.415],
  ["M9", 45.200, 202.415],
  ["M9", 45.200, 206.415],
  ["M9", 45.200, 210.415],
  ["M9", 45.200, 214.415],
  ["M9", 56.000, 252.415],
  ["M9", 56.000, 256.415],
  ["M9", 56.000, 260.415],
  ["M9", 56.000, 264.415],
  ["M9", 45.200, 252.415],
  ["M9", 45.200, 256.415],
  ["M9", 45.200, 260.415],
  ["M9", 45.200, 264.415],
  ["M9", 56.000, 302.415],
  ["M9", 56.000, 306.415],
  ["M9", 56.000, 310.415],
  ["M9", 56.000, 314.415],
  ["M9", 45.200, 302.415],
  ["M9", 45.200, 306.415],
  ["M9", 45.200, 310.415],
  ["M9", 45.200, 314.415],
  ["M9", 56.000, 352.415],
  ["M9", 56.000, 356.415],
  ["M9", 56.000, 360.415],
  ["M9", 56.000, 364.415],
  ["M9", 45.200, 352.415],
  ["M9", 45.200, 356.415],
  ["M9", 45.200, 360.415],
  ["M9", 45.200, 364.415],
  ["M9", 56.000, 402.415],
  ["M9", 56.000, 406.415],
  ["M9", 56.000, 410.415],
  ["M9", 56.000, 414.415],
  ["M9", 45.200, 402.415],
  ["M9", 45.200, 406.415],
  ["M9", 45.200, 410.415],
  ["M9", 45.200, 414.415],
  ["M9", 56.000, 452.415],
  ["M9", 45.200, 452.415],
  ["M9", 110.000, 2.415],
  ["M9", 110.000, 6.415],
  ["M9", 110.000, 10.415],
  ["M9", 110.000, 14.415],
  ["M9", 99.200, 2.415],
  ["M9", 99.200, 6.415],
  ["M9", 99.200, 10.415],
  ["M9", 99.200, 14.415],
  ["M9", 110.000, 52.415],
  ["M9", 110.000, 56.415],
  ["M9", 110.000, 60.415],
  ["M9", 110.000, 64.415],
  ["M9", 99.200, 52.415],
  ["M9", 99.200, 56.415],
  ["M9", 99.200, 60.415],
  ["M9", 99.200, 64.415],
  ["M9", 110.000, 102.415],
  ["M9", 110.000, 106.415],
  ["M9", 110.000, 110.415],
  ["M9", 110.000, 114.415],
  ["M9", 99.200, 102.415],
  ["M9", 99.200, 106.415],
  ["M9", 99.200, 110.415],
  ["M9", 99.200, 114.415],
  ["M9", 110.000, 152.415],
  ["M9", 110.000, 156.415],
  ["M9", 110.000, 160.415],
  ["M9", 110.000, 164.415],
  ["M9", 99.200, 152.415],
  ["M9", 99.200, 156.415],
  ["M9", 99.200, 160.415],
  ["M9", 99.200, 164.415],
  ["M9", 110.000, 202.415],
  ["M9", 110.000, 206.415],
  ["M9", 110.000, 210.415],
  ["M9", 110.000, 214.415],
  ["M9", 99.200, 202.415],
  ["M9", 99.200, 206.415],
  ["M9", 99.200, 210.415],
  ["M9", 99.200, 214.415],
  ["M9", 110.000, 252.415],
  ["M9", 110.000, 256.415],
  ["M9", 110.000, 260.415],
  ["M9", 110.000, 264.415],
  ["M9", 99.200, 252.415],
  ["M9", 99.200, 256.415],
  ["M9", 99.200, 260.415],
  ["M9", 99.200, 264.415],
  ["M9", 110.000, 302.415],
  ["M9", 110.000, 306.415],
  ["M9", 110.000, 310.415],
  ["M9", 110.000, 314.415],
  ["M9", 99.200, 302.415],
  ["M9", 99.200, 306.415],
  ["M9", 99.200, 310.415],
  ["M9", 99.200, 314.415],
  ["M9", 110.000, 352.415],
  ["M9", 110.000, 356.415],
  ["M9", 110.000, 360.415],
  ["M9", 110.000, 364.415],
  ["M9", 99.200, 352.415],
  ["M9", 99.200, 356.415],
  ["M9", 99.200, 360.415],
  ["M9", 99.200, 364.415],
  ["M9", 110.000, 402.415],
  ["M9", 110.000, 406.415],
  ["M9", 110.000, 410.415],
  ["M9", 110.000, 414.415],
  ["M9", 99.200, 402.415],
  ["M9", 99.200, 406.415],
  ["M9", 99.200, 410.415],
  ["M9", 99.200, 414.415],
  ["M9", 110.000, 452.415],
  ["M9", 99.200, 452.415],
  ["M9", 153.200, 2.415],
  ["M9", 153.200, 6.415],
  ["M9", 153.200, 10.415],
  ["M9", 153.200, 14.415],
  ["M9", 153.200, 52.415],
  ["M9", 153.200, 56.415],
  ["M9", 153.200, 60.415],
  ["M9", 153.200, 64.415],
  ["M9", 153.200, 102.415],
  ["M9", 153.200, 106.415],
  ["M9", 153.200, 110.415],
  ["M9", 153.200, 114.415],
  ["M9", 153.200, 152.415],
  ["M9", 153.200, 156.415],
  ["M9", 153.200, 160.415],
  ["M9", 153.200, 164.415],
  ["M9", 153.200, 202.415],
  ["M9", 153.200, 206.415],
  ["M9", 153.200, 210.415],
  ["M9", 153.200, 214.415],
  ["M9", 153.200, 252.415],
  ["M9", 153.200, 256.415],
  ["M9", 153.200, 260.415],
  ["M9", 153.200, 264.415],
  ["M9", 153.200, 302.415],
  ["M9", 153.200, 306.415],
  ["M9", 153.200, 310.415],
  ["M9", 153.200, 314.415],
  ["M9", 153.200, 352.415],
  ["M9", 153.200, 356.415],
  ["M9", 153.200, 360.415],
  ["M9", 153.200, 364.415],
  ["M9", 153.200, 402.415],
  ["M9", 153.200, 406.415],
  ["M9", 153.200, 410.415],
  ["M9", 153.200, 414.415],
  ["M9", 153.200, 452.415],
  ["M9", 207.200, 2.415],
  ["M9", 207.200, 6.415],
  ["M9", 207.200, 10.415],
  ["M9", 207.200, 14.415],
  ["M9", 196.400, 2.415],
  ["M9", 196.400, 6.415],
  ["M9", 196.400, 10.415],
  ["M9", 196.400, 14.415],
  ["M9", 207.200, 52.415],
  ["M9", 207.200, 56.415],
  ["M9", 207.200, 60.415],
  ["M9", 207.200, 64.415],
  ["M9", 196.400, 52.415],
  ["M9", 196.400, 56.415],
  ["M9", 196.400, 60.415],
  ["M9", 196.400, 64.415],
  ["M9", 207.200, 102.415],
  ["M9", 207.200, 106.415],
  ["M9", 207.200, 110.415],
  ["M9", 207.200, 114.415],
  ["M9", 196.400, 102.415],
  ["M9", 196.400, 106.415],
  ["M9", 196.400, 110.415],
  ["M9", 196.400, 114.415],
  ["M9", 207.200, 152.415],
  ["M9", 207.200, 156.415],
  ["M9", 207.200, 160.415],
  ["M9", 207.200, 164.415],
  ["M9", 196.400, 152.415],
  ["M9", 196.400, 156.415],
  ["M9", 196.400, 160.415],
  ["M9", 196.400, 164.415],
  ["M9", 207.200, 202.415],
  ["M9", 207.200, 206.415],
  ["M9", 207.200, 210.415],
  ["M9", 207.200, 214.415],
  ["M9", 196.400, 202.415],
  ["M9", 196.400, 206.415],
  ["M9", 196.400, 210.415],
  ["M9", 196.400, 214.415],
  ["M9", 207.200, 252.415],
  ["M9", 207.200, 256.415],
  ["M9", 207.200, 260.415],
  ["M9", 207.200, 264.415],
  ["M9", 196.400, 252.415],
  ["M9", 196.400, 256.415],
  ["M9", 196.400, 260.415],
  ["M9", 196.400, 264.415],
  ["M9", 207.200, 302.415],
  ["M9", 207.200, 306.415],
  ["M9", 207.200, 310.415],
  ["M9", 207.200, 314.415],
  ["M9", 196.400, 302.415],
  ["M9", 196.400, 306.415],
  ["M9", 196.400, 310.415],
  ["M9", 196.400, 314.415],
  ["M9", 207.200, 352.415],
  ["M9", 207.200, 356.415],
  ["M9", 207.200, 360.415],
  ["M9", 207.200, 364.415],
  ["M9", 196.400, 352.415],
  ["M9", 196.400, 356.415],
  ["M9", 196.400, 360.415],
  ["M9", 196.400, 364.415],
  ["M9", 207.200, 402.415],
  ["M9", 207.200, 406.415],
  ["M9", 207.200, 410.415],
  ["M9", 207.200, 414.415],
  ["M9", 196.400, 402.415],
  ["M9", 196.400, 406.415],
  ["M9", 196.400, 410.415],
  ["M9", 196.400, 414.415],
  ["M9", 207.200, 452.415],
  ["M9", 196.400, 452.415],
  ["M9", 261.200, 2.415],
  ["M9", 261.200, 6.415],
  ["M9", 261.200, 10.415],
  ["M9", 261.200, 14.415],
  ["M9", 250.400, 2.415],
  ["M9", 250.400, 6.415],
  ["M9", 250.400, 10.415],
  ["M9", 250.400, 14.415],
  ["M9", 261.200, 52.415],
  ["M9", 261.200, 56.415],
  ["M9", 261.200, 60.415],
  ["M9", 261.200, 64.415],
  ["M9", 250.400, 52.415],
  ["M9", 250.400, 56.415],
  ["M9", 250.400, 60.415],
  ["M9", 250.400, 64.415],
  ["M9", 261.200, 102.415],
  ["M9", 261.200, 106.415],
  ["M9", 261.200, 110.415],
  ["M9", 261.200, 114.415],
  ["M9", 250.400, 102.415],
  ["M9", 250.400, 106.415],
  ["M9", 250.400, 110.415],
  ["M9", 250.400, 114.415],
  ["M9", 261.200, 152.415],
  ["M9", 261.200, 156.415],
  ["M9", 261.200, 160.415],
  ["M9", 261.200, 164.415],
  ["M9", 250.400, 152.415],
  ["M9", 250.400, 156.415],
  ["M9", 250.400, 160.415],
  ["M9", 250.400, 164.415],
  ["M9", 261.200, 202.415],
  ["M9", 261.200, 206.415],
  ["M9", 261.200, 210.415],
  ["M9", 261.200, 214.415],
  ["M9", 250.400, 202.415],
  ["M9", 250.400, 206.415],
  ["M9", 250.400, 210.415],
  ["M9", 250.400, 214.415],
  ["M9", 261.200, 252.415],
  ["M9", 261.200, 256.415],
  ["M9", 261.200, 260.415],
  ["M9", 261.200, 264.415],
  ["M9", 250.400, 252.415],
  ["M9", 250.400, 256.415],
  ["M9", 250.400, 260.415],
  ["M9", 250.400, 264.415],
  ["M9", 261.200, 302.415],
  ["M9", 261.200, 306.415],
  ["M9", 261.200, 310.415],
  ["M9", 261.200, 314.415],
  ["M9", 250.400, 302.415],
  ["M9", 250.400, 306.415],
  ["M9", 250.400, 310.415],
  ["M9", 250.400, 314.415],
  ["M9", 261.200, 352.415],
  ["M9", 261.200, 356.415],
  ["M9", 261.200, 360.415],
  ["M9", 261.200, 364.415],
  ["M9", 250.400, 352.415],
  ["M9", 250.400, 356.415],
  ["M9", 250.400, 360.415],
  ["M9", 250.400, 364.415],
  ["M9", 261.200, 402.415],
  ["M9", 261.200, 406.415],
  ["M9", 261.200, 410.415],
  ["M9", 261.200, 414.415],
  ["M9", 250.400, 402.415],
  ["M9", 250.400, 406.415],
  ["M9", 250.400, 410.415],
  ["M9", 250.400, 414.415],
  ["M9", 261.200, 452.415],
  ["M9", 250.400, 452.415],
  ["M9", 304.400, 2.415],
  ["M9", 304.400, 6.415],
  ["M9", 304.400, 10.415],
  ["M9", 304.400, 14.415],
  ["M9", 304.400, 52.415],
  ["M9", 304.400, 56.415],
  ["M9", 304.400, 60.415],
  ["M9", 304.400, 64.415],
  ["M9", 304.400, 102.415],
  ["M9", 304.400, 106.415],
  ["M9", 304.400, 110.415],
  ["M9", 304.400, 114.415],
  ["M9", 304.400, 152.415],
  ["M9", 304.400, 156.415],
  ["M9", 304.400, 160.415],
  ["M9", 304.400, 164.415],
  ["M9", 304.400, 202.415],
  ["M9", 304.400, 206.415],
  ["M9", 304.400, 210.415],
  ["M9", 304.400, 214.415],
  ["M9", 304.400, 252.415],
  ["M9", 304.400, 256.415],
  ["M9", 304.400, 260.415],
  ["M9", 304.400, 264.415],
  ["M9", 304.400, 302.415],
  ["M9", 304.400, 306.415],
  ["M9", 304.400, 310.415],
  ["M9", 304.400, 314.415],
  ["M9", 304.400, 352.415],
  ["M9", 304.400, 356.415],
  ["M9", 304.400, 360.415],
  ["M9", 304.400, 364.415],
  ["M9", 304.400, 402.415],
  ["M9", 304.400, 406.415],
  ["M9", 304.400, 410.415],
  ["M9", 304.400, 414.415],
  ["M9", 304.400, 452.415],
]
