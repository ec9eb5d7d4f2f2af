# Tile IR feed points, written by scripts/tile_power_sources.py

# Crossings of the top's M6 straps with the tile's M5 straps, where the top feeds the tile
[power]
sources.VDD = [
  ["M5", 1.572, 1.464],
  ["M5", 1.572, 12.264],
  ["M5", 1.572, 23.064],
  ["M5", 1.572, 33.864],
  ["M5", 1.572, 44.664],
  ["M5", 1.572, 50.298],
  ["M5", 1.572, 55.464],
  ["M5", 1.572, 66.264],
  ["M5", 1.572, 77.064],
  ["M5", 1.572, 87.864],
  ["M5", 1.572, 98.664],
  ["M5", 6.972, 1.464],
  ["M5", 6.972, 12.264],
  ["M5", 6.972, 23.064],
  ["M5", 6.972, 33.864],
  ["M5", 6.972, 44.664],
  ["M5", 6.972, 50.298],
  ["M5", 6.972, 55.464],
  ["M5", 6.972, 66.264],
  ["M5", 6.972, 77.064],
  ["M5", 6.972, 87.864],
  ["M5", 6.972, 98.664],
  ["M5", 12.372, 1.464],
  ["M5", 12.372, 12.264],
  ["M5", 12.372, 23.064],
  ["M5", 12.372, 33.864],
  ["M5", 12.372, 44.664],
  ["M5", 12.372, 50.298],
  ["M5", 12.372, 55.464],
  ["M5", 12.372, 66.264],
  ["M5", 12.372, 77.064],
  ["M5", 12.372, 87.864],
  ["M5", 12.372, 98.664],
  ["M5", 17.772, 1.464],
  ["M5", 17.772, 12.264],
  ["M5", 17.772, 23.064],
  ["M5", 17.772, 33.864],
  ["M5", 17.772, 44.664],
  ["M5", 17.772, 50.298],
  ["M5", 17.772, 55.464],
  ["M5", 17.772, 66.264],
  ["M5", 17.772, 77.064],
  ["M5", 17.772, 87.864],
  ["M5", 17.772, 98.664],
  ["M5", 23.172, 1.464],
  ["M5", 23.172, 12.264],
  ["M5", 23.172, 23.064],
  ["M5", 23.172, 33.864],
  ["M5", 23.172, 44.664],
  ["M5", 23.172, 50.298],
  ["M5", 23.172, 55.464],
  ["M5", 23.172, 66.264],
  ["M5", 23.172, 77.064],
  ["M5", 23.172, 87.864],
  ["M5", 23.172, 98.664],
  ["M5", 28.572, 1.464],
  ["M5", 28.572, 12.264],
  ["M5", 28.572, 23.064],
  ["M5", 28.572, 33.864],
  ["M5", 28.572, 44.664],
  ["M5", 28.572, 50.298],
  ["M5", 28.572, 55.464],
  ["M5", 28.572, 66.264],
  ["M5", 28.572, 77.064],
  ["M5", 28.572, 87.864],
  ["M5", 28.572, 98.664],
  ["M5", 33.972, 1.464],
  ["M5", 33.972, 12.264],
  ["M5", 33.972, 23.064],
  ["M5", 33.972, 33.864],
  ["M5", 33.972, 44.664],
  ["M5", 33.972, 50.298],
  ["M5", 33.972, 55.464],
  ["M5", 33.972, 66.264],
  ["M5", 33.972, 77.064],
  ["M5", 33.972, 87.864],
  ["M5", 33.972, 98.664],
  ["M5", 39.372, 1.464],
  ["M5", 39.372, 12.264],
  ["M5", 39.372, 23.064],
  ["M5", 39.372, 33.864],
  ["M5", 39.372, 44.664],
  ["M5", 39.372, 50.298],
  ["M5", 39.372, 55.464],
  ["M5", 39.372, 66.264],
  ["M5", 39.372, 77.064],
  ["M5", 39.372, 87.864],
  ["M5", 39.372, 98.664],
  ["M5", 44.772, 1.464],
  ["M5", 44.772, 12.264],
  ["M5", 44.772, 23.064],
  ["M5", 44.772, 33.864],
  ["M5", 44.772, 44.664],
  ["M5", 44.772, 50.298],
  ["M5", 44.772, 55.464],
  ["M5", 44.772, 66.264],
  ["M5", 44.772, 77.064],
  ["M5", 44.772, 87.864],
  ["M5", 44.772, 98.664],
  ["M5", 50.172, 1.464],
  ["M5", 50.172, 12.264],
  ["M5", 50.172, 23.064],
  ["M5", 50.172, 33.864],
  ["M5", 50.172, 44.664],
  ["M5", 50.172, 50.298],
  ["M5", 50.172, 55.464],
  ["M5", 50.172, 66.264],
  ["M5", 50.172, 77.064],
  ["M5", 50.172, 87.864],
  ["M5", 50.172, 98.664],
  ["M5", 55.572, 1.464],
  ["M5", 55.572, 12.264],
  ["M5", 55.572, 23.064],
  ["M5", 55.572, 33.864],
  ["M5", 55.572, 44.664],
  ["M5", 55.572, 50.298],
  ["M5", 55.572, 55.464],
  ["M5", 55.572, 66.264],
  ["M5", 55.572, 77.064],
  ["M5", 55.572, 87.864],
  ["M5", 55.572, 98.664],
]
sources.VSS = [
  ["M5", 1.380, 1.080],
  ["M5", 1.380, 11.880],
  ["M5", 1.380, 22.680],
  ["M5", 1.380, 33.480],
  ["M5", 1.380, 44.280],
  ["M5", 1.380, 50.682],
  ["M5", 1.380, 55.080],
  ["M5", 1.380, 65.880],
  ["M5", 1.380, 76.680],
  ["M5", 1.380, 87.480],
  ["M5", 1.380, 98.280],
  ["M5", 6.780, 1.080],
  ["M5", 6.780, 11.880],
  ["M5", 6.780, 22.680],
  ["M5", 6.780, 33.480],
  ["M5", 6.780, 44.280],
  ["M5", 6.780, 50.682],
  ["M5", 6.780, 55.080],
  ["M5", 6.780, 65.880],
  ["M5", 6.780, 76.680],
  ["M5", 6.780, 87.480],
  ["M5", 6.780, 98.280],
  ["M5", 12.180, 1.080],
  ["M5", 12.180, 11.880],
  ["M5", 12.180, 22.680],
  ["M5", 12.180, 33.480],
  ["M5", 12.180, 44.280],
  ["M5", 12.180, 50.682],
  ["M5", 12.180, 55.080],
  ["M5", 12.180, 65.880],
  ["M5", 12.180, 76.680],
  ["M5", 12.180, 87.480],
  ["M5", 12.180, 98.280],
  ["M5", 17.580, 1.080],
  ["M5", 17.580, 11.880],
  ["M5", 17.580, 22.680],
  ["M5", 17.580, 33.480],
  ["M5", 17.580, 44.280],
  ["M5", 17.580, 50.682],
  ["M5", 17.580, 55.080],
  ["M5", 17.580, 65.880],
  ["M5", 17.580, 76.680],
  ["M5", 17.580, 87.480],
  ["M5", 17.580, 98.280],
  ["M5", 22.980, 1.080],
  ["M5", 22.980, 11.880],
  ["M5", 22.980, 22.680],
  ["M5", 22.980, 33.480],
  ["M5", 22.980, 44.280],
  ["M5", 22.980, 50.682],
  ["M5", 22.980, 55.080],
  ["M5", 22.980, 65.880],
  ["M5", 22.980, 76.680],
  ["M5", 22.980, 87.480],
  ["M5", 22.980, 98.280],
  ["M5", 28.380, 1.080],
  ["M5", 28.380, 11.880],
  ["M5", 28.380, 22.680],
  ["M5", 28.380, 33.480],
  ["M5", 28.380, 44.280],
  ["M5", 28.380, 50.682],
  ["M5", 28.380, 55.080],
  ["M5", 28.380, 65.880],
  ["M5", 28.380, 76.680],
  ["M5", 28.380, 87.480],
  ["M5", 28.380, 98.280],
  ["M5", 33.780, 1.080],
  ["M5", 33.780, 11.880],
  ["M5", 33.780, 22.680],
  ["M5", 33.780, 33.480],
  ["M5", 33.780, 44.280],
  ["M5", 33.780, 50.682],
  ["M5", 33.780, 55.080],
  ["M5", 33.780, 65.880],
  ["M5", 33.780, 76.680],
  ["M5", 33.780, 87.480],
  ["M5", 33.780, 98.280],
  ["M5", 39.180, 1.080],
  ["M5", 39.180, 11.880],
  ["M5", 39.180, 22.680],
  ["M5", 39.180, 33.480],
  ["M5", 39.180, 44.280],
  ["M5", 39.180, 50.682],
  ["M5", 39.180, 55.080],
  ["M5", 39.180, 65.880],
  ["M5", 39.180, 76.680],
  ["M5", 39.180, 87.480],
  ["M5", 39.180, 98.280],
  ["M5", 44.580, 1.080],
  ["M5", 44.580, 11.880],
  ["M5", 44.580, 22.680],
  ["M5", 44.580, 33.480],
  ["M5", 44.580, 44.280],
  ["M5", 44.580, 50.682],
  ["M5", 44.580, 55.080],
  ["M5", 44.580, 65.880],
  ["M5", 44.580, 76.680],
  ["M5", 44.580, 87.480],
  ["M5", 44.580, 98.280],
  ["M5", 49.980, 1.080],
  ["M5", 49.980, 11.880],
  ["M5", 49.980, 22.680],
  ["M5", 49.980, 33.480],
  ["M5", 49.980, 44.280],
  ["M5", 49.980, 50.682],
  ["M5", 49.980, 55.080],
  ["M5", 49.980, 65.880],
  ["M5", 49.980, 76.680],
  ["M5", 49.980, 87.480],
  ["M5", 49.980, 98.280],
  ["M5", 55.380, 1.080],
  ["M5", 55.380, 11.880],
  ["M5", 55.380, 22.680],
  ["M5", 55.380, 33.480],
  ["M5", 55.380, 44.280],
  ["M5", 55.380, 50.682],
  ["M5", 55.380, 55.080],
  ["M5", 55.380, 65.880],
  ["M5", 55.380, 76.680],
  ["M5", 55.380, 87.480],
  ["M5", 55.380, 98.280],
]
