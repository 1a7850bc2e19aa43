# ------------------------------------------------------------------
# hrre_top_3tap.power.toml
# Bump feed points of the derivative 3T top
# ------------------------------------------------------------------

# Written by make power-3tap from build/hrre_top_3tap/power_sources.toml,
# which the power grid script of the floorplan stage writes.

[power]
# Bumps of 16.0 um, 50.0 um apart on each rail, VSS staggered by 25.0 um
sources.VDD = [
  ["M9", 12.774, 9.315],
  ["M9", 12.774, 14.315],
  ["M9", 12.774, 19.315],
  ["M9", 18.374, 9.315],
  ["M9", 18.374, 14.315],
  ["M9", 18.374, 19.315],
  ["M9", 23.974, 9.315],
  ["M9", 23.974, 14.315],
  ["M9", 23.974, 19.315],
  ["M9", 12.774, 59.315],
  ["M9", 12.774, 64.315],
  ["M9", 12.774, 69.315],
  ["M9", 18.374, 59.315],
  ["M9", 18.374, 64.315],
  ["M9", 18.374, 69.315],
  ["M9", 23.974, 59.315],
  ["M9", 23.974, 64.315],
  ["M9", 23.974, 69.315],
  ["M9", 12.774, 109.315],
  ["M9", 12.774, 114.315],
  ["M9", 12.774, 119.315],
  ["M9", 18.374, 109.315],
  ["M9", 18.374, 114.315],
  ["M9", 18.374, 119.315],
  ["M9", 23.974, 109.315],
  ["M9", 23.974, 114.315],
  ["M9", 23.974, 119.315],
  ["M9", 62.774, 9.315],
  ["M9", 62.774, 14.315],
  ["M9", 62.774, 19.315],
  ["M9", 68.374, 9.315],
  ["M9", 68.374, 14.315],
  ["M9", 68.374, 19.315],
  ["M9", 73.974, 9.315],
  ["M9", 73.974, 14.315],
  ["M9", 73.974, 19.315],
  ["M9", 62.774, 59.315],
  ["M9", 62.774, 64.315],
  ["M9", 62.774, 69.315],
  ["M9", 68.374, 59.315],
  ["M9", 68.374, 64.315],
  ["M9", 68.374, 69.315],
  ["M9", 73.974, 59.315],
  ["M9", 73.974, 64.315],
  ["M9", 73.974, 69.315],
  ["M9", 62.774, 109.315],
  ["M9", 62.774, 114.315],
  ["M9", 62.774, 119.315],
  ["M9", 68.374, 109.315],
  ["M9", 68.374, 114.315],
  ["M9", 68.374, 119.315],
  ["M9", 73.974, 109.315],
  ["M9", 73.974, 114.315],
  ["M9", 73.974, 119.315],
  ["M9", 112.774, 9.315],
  ["M9", 112.774, 14.315],
  ["M9", 112.774, 19.315],
  ["M9", 118.374, 9.315],
  ["M9", 118.374, 14.315],
  ["M9", 118.374, 19.315],
  ["M9", 123.974, 9.315],
  ["M9", 123.974, 14.315],
  ["M9", 123.974, 19.315],
  ["M9", 112.774, 59.315],
  ["M9", 112.774, 64.315],
  ["M9", 112.774, 69.315],
  ["M9", 118.374, 59.315],
  ["M9", 118.374, 64.315],
  ["M9", 118.374, 69.315],
  ["M9", 123.974, 59.315],
  ["M9", 123.974, 64.315],
  ["M9", 123.974, 69.315],
  ["M9", 112.774, 109.315],
  ["M9", 112.774, 114.315],
  ["M9", 112.774, 119.315],
  ["M9", 118.374, 109.315],
  ["M9", 118.374, 114.315],
  ["M9", 118.374, 119.315],
  ["M9", 123.974, 109.315],
  ["M9", 123.974, 114.315],
  ["M9", 123.974, 119.315],
  ["M9", 162.774, 9.315],
  ["M9", 162.774, 14.315],
  ["M9", 162.774, 19.315],
  ["M9", 168.374, 9.315],
  ["M9", 168.374, 14.315],
  ["M9", 168.374, 19.315],
  ["M9", 173.974, 9.315],
  ["M9", 173.974, 14.315],
  ["M9", 173.974, 19.315],
  ["M9", 162.774, 59.315],
  ["M9", 162.774, 64.315],
  ["M9", 162.774, 69.315],
  ["M9", 168.374, 59.315],
  ["M9", 168.374, 64.315],
  ["M9", 168.374, 69.315],
  ["M9", 173.974, 59.315],
  ["M9", 173.974, 64.315],
  ["M9", 173.974, 69.315],
  ["M9", 162.774, 109.315],
  ["M9", 162.774, 114.315],
  ["M9", 162.774, 119.315],
  ["M9", 168.374, 109.315],
  ["M9", 168.374, 114.315],
  ["M9", 168.374, 119.315],
  ["M9", 173.974, 109.315],
  ["M9", 173.974, 114.315],
  ["M9", 173.974, 119.315],
  ["M9", 212.774, 9.315],
  ["M9", 212.774, 14.315],
  ["M9", 212.774, 19.315],
  ["M9", 218.374, 9.315],
  ["M9", 218.374, 14.315],
  ["M9", 218.374, 19.315],
  ["M9", 223.974, 9.315],
  ["M9", 223.974, 14.315],
  ["M9", 223.974, 19.315],
  ["M9", 212.774, 59.315],
  ["M9", 212.774, 64.315],
  ["M9", 212.774, 69.315],
  ["M9", 218.374, 59.315],
  ["M9", 218.374, 64.315],
  ["M9", 218.374, 69.315],
  ["M9", 223.974, 59.315],
  ["M9", 223.974, 64.315],
  ["M9", 223.974, 69.315],
  ["M9", 212.774, 109.315],
  ["M9", 212.774, 114.315],
  ["M9", 212.774, 119.315],
  ["M9", 218.374, 109.315],
  ["M9", 218.374, 114.315],
  ["M9", 218.374, 119.315],
  ["M9", 223.974, 109.315],
  ["M9", 223.974, 114.315],
  ["M9", 223.974, 119.315],
  ["M9", 262.774, 9.315],
  ["M9", 262.774, 14.315],
  ["M9", 262.774, 19.315],
  ["M9", 268.374, 9.315],
  ["M9", 268.374, 14.315],
  ["M9", 268.374, 19.315],
  ["M9", 273.974, 9.315],
  ["M9", 273.974, 14.315],
  ["M9", 273.974, 19.315],
  ["M9", 262.774, 59.315],
  ["M9", 262.774, 64.315],
  ["M9", 262.774, 69.315],
  ["M9", 268.374, 59.315],
  ["M9", 268.374, 64.315],
  ["M9", 268.374, 69.315],
  ["M9", 273.974, 59.315],
  ["M9", 273.974, 64.315],
  ["M9", 273.974, 69.315],
  ["M9", 262.774, 109.315],
  ["M9", 262.774, 114.315],
  ["M9", 262.774, 119.315],
  ["M9", 268.374, 109.315],
  ["M9", 268.374, 114.315],
  ["M9", 268.374, 119.315],
  ["M9", 273.974, 109.315],
  ["M9", 273.974, 114.315],
  ["M9", 273.974, 119.315],
  ["M9", 312.774, 9.315],
  ["M9", 312.774, 14.315],
  ["M9", 312.774, 19.315],
  ["M9", 318.374, 9.315],
  ["M9", 318.374, 14.315],
  ["M9", 318.374, 19.315],
  ["M9", 323.974, 9.315],
  ["M9", 323.974, 14.315],
  ["M9", 323.974, 19.315],
  ["M9", 312.774, 59.315],
  ["M9", 312.774, 64.315],
  ["M9", 312.774, 69.315],
  ["M9", 318.374, 59.315],
  ["M9", 318.374, 64.315],
  ["M9", 318.374, 69.315],
  ["M9", 323.974, 59.315],
  ["M9", 323.974, 64.315],
  ["M9", 323.974, 69.315],
  ["M9", 312.774, 109.315],
  ["M9", 312.774, 114.315],
  ["M9", 312.774, 119.315],
  ["M9", 318.374, 109.315],
  ["M9", 318.374, 114.315],
  ["M9", 318.374, 119.315],
  ["M9", 323.974, 109.315],
  ["M9", 323.974, 114.315],
  ["M9", 323.974, 119.315],
  ["M9", 362.774, 9.315],
  ["M9", 362.774, 14.315],
  ["M9", 362.774, 19.315],
  ["M9", 368.374, 9.315],
  ["M9", 368.374, 14.315],
  ["M9", 368.374, 19.315],
  ["M9", 373.974, 9.315],
  ["M9", 373.974, 14.315],
  ["M9", 373.974, 19.315],
  ["M9", 362.774, 59.315],
  ["M9", 362.774, 64.315],
  ["M9", 362.774, 69.315],
  ["M9", 368.374, 59.315],
  ["M9", 368.374, 64.315],
  ["M9", 368.374, 69.315],
  ["M9", 373.974, 59.315],
  ["M9", 373.974, 64.315],
  ["M9", 373.974, 69.315],
  ["M9", 362.774, 109.315],
  ["M9", 362.774, 114.315],
  ["M9", 362.774, 119.315],
  ["M9", 368.374, 109.315],
  ["M9", 368.374, 114.315],
  ["M9", 368.374, 119.315],
  ["M9", 373.974, 109.315],
  ["M9", 373.974, 114.315],
  ["M9", 373.974, 119.315]
]
sources.VSS = [
  ["M9", 37.774, 34.315],
  ["M9", 37.774, 39.315],
  ["M9", 37.774, 44.315],
  ["M9", 43.374, 34.315],
  ["M9", 43.374, 39.315],
  ["M9", 43.374, 44.315],
  ["M9", 48.974, 34.315],
  ["M9", 48.974, 39.315],
  ["M9", 48.974, 44.315],
  ["M9", 37.774, 84.315],
  ["M9", 37.774, 89.315],
  ["M9", 37.774, 94.315],
  ["M9", 43.374, 84.315],
  ["M9", 43.374, 89.315],
  ["M9", 43.374, 94.315],
  ["M9", 48.974, 84.315],
  ["M9", 48.974, 89.315],
  ["M9", 48.974, 94.315],
  ["M9", 37.774, 134.315],
  ["M9", 37.774, 139.315],
  ["M9", 37.774, 144.315],
  ["M9", 43.374, 134.315],
  ["M9", 43.374, 139.315],
  ["M9", 43.374, 144.315],
  ["M9", 48.974, 134.315],
  ["M9", 48.974, 139.315],
  ["M9", 48.974, 144.315],
  ["M9", 87.774, 34.315],
  ["M9", 87.774, 39.315],
  ["M9", 87.774, 44.315],
  ["M9", 93.374, 34.315],
  ["M9", 93.374, 39.315],
  ["M9", 93.374, 44.315],
  ["M9", 98.974, 34.315],
  ["M9", 98.974, 39.315],
  ["M9", 98.974, 44.315],
  ["M9", 87.774, 84.315],
  ["M9", 87.774, 89.315],
  ["M9", 87.774, 94.315],
  ["M9", 93.374, 84.315],
  ["M9", 93.374, 89.315],
  ["M9", 93.374, 94.315],
  ["M9", 98.974, 84.315],
  ["M9", 98.974, 89.315],
  ["M9", 98.974, 94.315],
  ["M9", 87.774, 134.315],
  ["M9", 87.774, 139.315],
  ["M9", 87.774, 144.315],
  ["M9", 93.374, 134.315],
  ["M9", 93.374, 139.315],
  ["M9", 93.374, 144.315],
  ["M9", 98.974, 134.315],
  ["M9", 98.974, 139.315],
  ["M9", 98.974, 144.315],
  ["M9", 137.774, 34.315],
  ["M9", 137.774, 39.315],
  ["M9", 137.774, 44.315],
  ["M9", 143.374, 34.315],
  ["M9", 143.374, 39.315],
  ["M9", 143.374, 44.315],
  ["M9", 148.974, 34.315],
  ["M9", 148.974, 39.315],
  ["M9", 148.974, 44.315],
  ["M9", 137.774, 84.315],
  ["M9", 137.774, 89.315],
  ["M9", 137.774, 94.315],
  ["M9", 143.374, 84.315],
  ["M9", 143.374, 89.315],
  ["M9", 143.374, 94.315],
  ["M9", 148.974, 84.315],
  ["M9", 148.974, 89.315],
  ["M9", 148.974, 94.315],
  ["M9", 137.774, 134.315],
  ["M9", 137.774, 139.315],
  ["M9", 137.774, 144.315],
  ["M9", 143.374, 134.315],
  ["M9", 143.374, 139.315],
  ["M9", 143.374, 144.315],
  ["M9", 148.974, 134.315],
  ["M9", 148.974, 139.315],
  ["M9", 148.974, 144.315],
  ["M9", 187.774, 34.315],
  ["M9", 187.774, 39.315],
  ["M9", 187.774, 44.315],
  ["M9", 193.374, 34.315],
  ["M9", 193.374, 39.315],
  ["M9", 193.374, 44.315],
  ["M9", 198.974, 34.315],
  ["M9", 198.974, 39.315],
  ["M9", 198.974, 44.315],
  ["M9", 187.774, 84.315],
  ["M9", 187.774, 89.315],
  ["M9", 187.774, 94.315],
  ["M9", 193.374, 84.315],
  ["M9", 193.374, 89.315],
  ["M9", 193.374, 94.315],
  ["M9", 198.974, 84.315],
  ["M9", 198.974, 89.315],
  ["M9", 198.974, 94.315],
  ["M9", 187.774, 134.315],
  ["M9", 187.774, 139.315],
  ["M9", 187.774, 144.315],
  ["M9", 193.374, 134.315],
  ["M9", 193.374, 139.315],
  ["M9", 193.374, 144.315],
  ["M9", 198.974, 134.315],
  ["M9", 198.974, 139.315],
  ["M9", 198.974, 144.315],
  ["M9", 237.774, 34.315],
  ["M9", 237.774, 39.315],
  ["M9", 237.774, 44.315],
  ["M9", 243.374, 34.315],
  ["M9", 243.374, 39.315],
  ["M9", 243.374, 44.315],
  ["M9", 248.974, 34.315],
  ["M9", 248.974, 39.315],
  ["M9", 248.974, 44.315],
  ["M9", 237.774, 84.315],
  ["M9", 237.774, 89.315],
  ["M9", 237.774, 94.315],
  ["M9", 243.374, 84.315],
  ["M9", 243.374, 89.315],
  ["M9", 243.374, 94.315],
  ["M9", 248.974, 84.315],
  ["M9", 248.974, 89.315],
  ["M9", 248.974, 94.315],
  ["M9", 237.774, 134.315],
  ["M9", 237.774, 139.315],
  ["M9", 237.774, 144.315],
  ["M9", 243.374, 134.315],
  ["M9", 243.374, 139.315],
  ["M9", 243.374, 144.315],
  ["M9", 248.974, 134.315],
  ["M9", 248.974, 139.315],
  ["M9", 248.974, 144.315],
  ["M9", 287.774, 34.315],
  ["M9", 287.774, 39.315],
  ["M9", 287.774, 44.315],
  ["M9", 293.374, 34.315],
  ["M9", 293.374, 39.315],
  ["M9", 293.374, 44.315],
  ["M9", 298.974, 34.315],
  ["M9", 298.974, 39.315],
  ["M9", 298.974, 44.315],
  ["M9", 287.774, 84.315],
  ["M9", 287.774, 89.315],
  ["M9", 287.774, 94.315],
  ["M9", 293.374, 84.315],
  ["M9", 293.374, 89.315],
  ["M9", 293.374, 94.315],
  ["M9", 298.974, 84.315],
  ["M9", 298.974, 89.315],
  ["M9", 298.974, 94.315],
  ["M9", 287.774, 134.315],
  ["M9", 287.774, 139.315],
  ["M9", 287.774, 144.315],
  ["M9", 293.374, 134.315],
  ["M9", 293.374, 139.315],
  ["M9", 293.374, 144.315],
  ["M9", 298.974, 134.315],
  ["M9", 298.974, 139.315],
  ["M9", 298.974, 144.315],
  ["M9", 337.774, 34.315],
  ["M9", 337.774, 39.315],
  ["M9", 337.774, 44.315],
  ["M9", 343.374, 34.315],
  ["M9", 343.374, 39.315],
  ["M9", 343.374, 44.315],
  ["M9", 348.974, 34.315],
  ["M9", 348.974, 39.315],
  ["M9", 348.974, 44.315],
  ["M9", 337.774, 84.315],
  ["M9", 337.774, 89.315],
  ["M9", 337.774, 94.315],
  ["M9", 343.374, 84.315],
  ["M9", 343.374, 89.315],
  ["M9", 343.374, 94.315],
  ["M9", 348.974, 84.315],
  ["M9", 348.974, 89.315],
  ["M9", 348.974, 94.315],
  ["M9", 337.774, 134.315],
  ["M9", 337.774, 139.315],
  ["M9", 337.774, 144.315],
  ["M9", 343.374, 134.315],
  ["M9", 343.374, 139.315],
  ["M9", 343.374, 144.315],
  ["M9", 348.974, 134.315],
  ["M9", 348.974, 139.315],
  ["M9", 348.974, 144.315]
]
