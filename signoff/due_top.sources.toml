# Generated: the top's bump feed points, copied from the floorplan's power grid step (make top-sources)
# Bump feed points on the M9 straps, written by flow/top/pdn.tcl
[power]
sources.VDD = [
  ["M9", 33.480, 19.000],
  ["M9", 33.480, 23.000],
  ["M9", 33.480, 27.000],
  ["M9", 33.480, 31.000],
  ["M9", 24.840, 19.000],
  ["M9", 24.840, 23.000],
  ["M9", 24.840, 27.000],
  ["M9", 24.840, 31.000],
  ["M9", 33.480, 69.000],
  ["M9", 33.480, 73.000],
  ["M9", 33.480, 77.000],
  ["M9", 33.480, 81.000],
  ["M9", 24.840, 69.000],
  ["M9", 24.840, 73.000],
  ["M9", 24.840, 77.000],
  ["M9", 24.840, 81.000],
  ["M9", 33.480, 119.000],
  ["M9", 33.480, 123.000],
  ["M9", 33.480, 127.000],
  ["M9", 33.480, 131.000],
  ["M9", 24.840, 119.000],
  ["M9", 24.840, 123.000],
  ["M9", 24.840, 127.000],
  ["M9", 24.840, 131.000],
  ["M9", 33.480, 169.000],
  ["M9", 33.480, 173.000],
  ["M9", 33.480, 177.000],
  ["M9", 33.480, 181.000],
  ["M9", 24.840, 169.000],
  ["M9", 24.840, 173.000],
  ["M9", 24.840, 177.000],
  ["M9", 24.840, 181.000],
  ["M9", 33.480, 219.000],
  ["M9", 33.480, 223.000],
  ["M9", 33.480, 227.000],
  ["M9", 33.480, 231.000],
  ["M9", 24.840, 219.000],
  ["M9", 24.840, 223.000],
  ["M9", 24.840, 227.000],
  ["M9", 24.840, 231.000],
  ["M9", 33.480, 269.000],
  ["M9", 33.480, 273.000],
  ["M9", 33.480, 277.000],
  ["M9", 33.480, 281.000],
  ["M9", 24.840, 269.000],
  ["M9", 24.840, 273.000],
  ["M9", 24.840, 277.000],
  ["M9", 24.840, 281.000],
  ["M9", 76.680, 19.000],
  ["M9", 76.680, 23.000],
  ["M9", 76.680, 27.000],
  ["M9", 76.680, 31.000],
  ["M9", 68.040, 19.000],
  ["M9", 68.040, 23.000],
  ["M9", 68.040, 27.000],
  ["M9", 68.040, 31.000],
  ["M9", 76.680, 69.000],
  ["M9", 76.680, 73.000],
  ["M9", 76.680, 77.000],
  ["M9", 76.680, 81.000],
  ["M9", 68.040, 69.000],
  ["M9", 68.040, 73.000],
  ["M9", 68.040, 77.000],
  ["M9", 68.040, 81.000],
  ["M9", 76.680, 119.000],
  ["M9", 76.680, 123.000],
  ["M9", 76.680, 127.000],
  ["M9", 76.680, 131.000],
  ["M9", 68.040, 119.000],
  ["M9", 68.040, 123.000],
  ["M9", 68.040, 127.000],
  ["M9", 68.040, 131.000],
  ["M9", 76.680, 169.000],
  ["M9", 76.680, 173.000],
  ["M9", 76.680, 177.000],
  ["M9", 76.680, 181.000],
  ["M9", 68.040, 169.000],
  ["M9", 68.040, 173.000],
  ["M9", 68.040, 177.000],
  ["M9", 68.040, 181.000],
  ["M9", 76.680, 219.000],
  ["M9", 76.680, 223.000],
  ["M9", 76.680, 227.000],
  ["M9", 76.680, 231.000],
  ["M9", 68.040, 219.000],
  ["M9", 68.040, 223.000],
  ["M9", 68.040, 227.000],
  ["M9", 68.040, 231.000],
  ["M9", 76.680, 269.000],
  ["M9", 76.680, 273.000],
  ["M9", 76.680, 277.000],
  ["M9", 76.680, 281.000],
  ["M9", 68.040, 269.000],
  ["M9", 68.040, 273.000],
  ["M9", 68.040, 277.000],
  ["M9", 68.040, 281.000],
  ["M9", 128.520, 19.000],
  ["M9", 128.520, 23.000],
  ["M9", 128.520, 27.000],
  ["M9", 128.520, 31.000],
  ["M9", 119.880, 19.000],
  ["M9", 119.880, 23.000],
  ["M9", 119.880, 27.000],
  ["M9", 119.880, 31.000],
  ["M9", 128.520, 69.000],
  ["M9", 128.520, 73.000],
  ["M9", 128.520, 77.000],
  ["M9", 128.520, 81.000],
  ["M9", 119.880, 69.000],
  ["M9", 119.880, 73.000],
  ["M9", 119.880, 77.000],
  ["M9", 119.880, 81.000],
  ["M9", 128.520, 119.000],
  ["M9", 128.520, 123.000],
  ["M9", 128.520, 127.000],
  ["M9", 128.520, 131.000],
  ["M9", 119.880, 119.000],
  ["M9", 119.880, 123.000],
  ["M9", 119.880, 127.000],
  ["M9", 119.880, 131.000],
  ["M9", 128.520, 169.000],
  ["M9", 128.520, 173.000],
  ["M9", 128.520, 177.000],
  ["M9", 128.520, 181.000],
  ["M9", 119.880, 169.000],
  ["M9", 119.880, 173.000],
  ["M9", 119.880, 177.000],
  ["M9", 119.880, 181.000],
  ["M9", 128.520, 219.000],
  ["M9", 128.520, 223.000],
  ["M9", 128.520, 227.000],
  ["M9", 128.520, 231.000],
  ["M9", 119.880, 219.000],
  ["M9", 119.880, 223.000],
  ["M9", 119.880, 227.000],
  ["M9", 119.880, 231.000],
  ["M9", 128.520, 269.000],
  ["M9", 128.520, 273.000],
  ["M9", 128.520, 277.000],
  ["M9", 128.520, 281.000],
  ["M9", 119.880, 269.000],
  ["M9", 119.880, 273.000],
  ["M9", 119.880, 277.000],
  ["M9", 119.880, 281.000],
  ["M9", 180.360, 19.000],
  ["M9", 180.360, 23.000],
  ["M9", 180.360, 27.000],
  ["M9", 180.360, 31.000],
  ["M9", 171.720, 19.000],
  ["M9", 171.720, 23.000],
  ["M9", 171.720, 27.000],
  ["M9", 171.720, 31.000],
  ["M9", 180.360, 69.000],
  ["M9", 180.360, 73.000],
  ["M9", 180.360, 77.000],
  ["M9", 180.360, 81.000],
  ["M9", 171.720, 69.000],
  ["M9", 171.720, 73.000],
  ["M9", 171.720, 77.000],
  ["M9", 171.720, 81.000],
  ["M9", 180.360, 119.000],
  ["M9", 180.360, 123.000],
  ["M9", 180.360, 127.000],
  ["M9", 180.360, 131.000],
  ["M9", 171.720, 119.000],
  ["M9", 171.720, 123.000],
  ["M9", 171.720, 127.000],
  ["M9", 171.720, 131.000],
  ["M9", 180.360, 169.000],
  ["M9", 180.360, 173.000],
  ["M9", 180.360, 177.000],
  ["M9", 180.360, 181.000],
  ["M9", 171.720, 169.000],
  ["M9", 171.720, 173.000],
  ["M9", 171.720, 177.000],
  ["M9", 171.720, 181.000],
  ["M9", 180.360, 219.000],
  ["M9", 180.360, 223.000],
  ["M9", 180.360, 227.000],
  ["M9", 180.360, 231.000],
  ["M9", 171.720, 219.000],
  ["M9", 171.720, 223.000],
  ["M9", 171.720, 227.000],
  ["M9", 171.720, 231.000],
  ["M9", 180.360, 269.000],
  ["M9", 180.360, 273.000],
  ["M9", 180.360, 277.000],
  ["M9", 180.360, 281.000],
  ["M9", 171.720, 269.000],
  ["M9", 171.720, 273.000],
  ["M9", 171.720, 277.000],
  ["M9", 171.720, 281.000],
  ["M9", 232.200, 19.000],
  ["M9", 232.200, 23.000],
  ["M9", 232.200, 27.000],
  ["M9", 232.200, 31.000],
  ["M9", 223.560, 19.000],
  ["M9", 223.560, 23.000],
  ["M9", 223.560, 27.000],
  ["M9", 223.560, 31.000],
  ["M9", 232.200, 69.000],
  ["M9", 232.200, 73.000],
  ["M9", 232.200, 77.000],
  ["M9", 232.200, 81.000],
  ["M9", 223.560, 69.000],
  ["M9", 223.560, 73.000],
  ["M9", 223.560, 77.000],
  ["M9", 223.560, 81.000],
  ["M9", 232.200, 119.000],
  ["M9", 232.200, 123.000],
  ["M9", 232.200, 127.000],
  ["M9", 232.200, 131.000],
  ["M9", 223.560, 119.000],
  ["M9", 223.560, 123.000],
  ["M9", 223.560, 127.000],
  ["M9", 223.560, 131.000],
  ["M9", 232.200, 169.000],
  ["M9", 232.200, 173.000],
  ["M9", 232.200, 177.000],
  ["M9", 232.200, 181.000],
  ["M9", 223.560, 169.000],
  ["M9", 223.560, 173.000],
  ["M9", 223.560, 177.000],
  ["M9", 223.560, 181.000],
  ["M9", 232.200, 219.000],
  ["M9", 232.200, 223.000],
  ["M9", 232.200, 227.000],
  ["M9", 232.200, 231.000],
  ["M9", 223.560, 219.000],
  ["M9", 223.560, 223.000],
  ["M9", 223.560, 227.000],
  ["M9", 223.560, 231.000],
  ["M9", 232.200, 269.000],
  ["M9", 232.200, 273.000],
  ["M9", 232.200, 277.000],
  ["M9", 232.200, 281.000],
  ["M9", 223.560, 269.000],
  ["M9", 223.560, 273.000],
  ["M9", 223.560, 277.000],
  ["M9", 223.560, 281.000],
  ["M9", 275.400, 19.000],
  ["M9", 275.400, 23.000],
  ["M9", 275.400, 27.000],
  ["M9", 275.400, 31.000],
  ["M9", 266.760, 19.000],
  ["M9", 266.760, 23.000],
  ["M9", 266.760, 27.000],
  ["M9", 266.760, 31.000],
  ["M9", 275.400, 69.000],
  ["M9", 275.400, 73.000],
  ["M9", 275.400, 77.000],
  ["M9", 275.400, 81.000],
  ["M9", 266.760, 69.000],
  ["M9", 266.760, 73.000],
  ["M9", 266.760, 77.000],
  ["M9", 266.760, 81.000],
  ["M9", 275.400, 119.000],
  ["M9", 275.400, 123.000],
  ["M9", 275.400, 127.000],
  ["M9", 275.400, 131.000],
  ["M9", 266.760, 119.000],
  ["M9", 266.760, 123.000],
  ["M9", 266.760, 127.000],
  ["M9", 266.760, 131.000],
  ["M9", 275.400, 169.000],
  ["M9", 275.400, 173.000],
  ["M9", 275.400, 177.000],
  ["M9", 275.400, 181.000],
  ["M9", 266.760, 169.000],
  ["M9", 266.760, 173.000],
  ["M9", 266.760, 177.000],
  ["M9", 266.760, 181.000],
  ["M9", 275.400, 219.000],
  ["M9", 275.400, 223.000],
  ["M9", 275.400, 227.000],
  ["M9", 275.400, 231.000],
  ["M9", 266.760, 219.000],
  ["M9", 266.760, 223.000],
  ["M9", 266.760, 227.000],
  ["M9", 266.760, 231.000],
  ["M9", 275.400, 269.000],
  ["M9", 275.400, 273.000],
  ["M9", 275.400, 277.000],
  ["M9", 275.400, 281.000],
  ["M9", 266.760, 269.000],
  ["M9", 266.760, 273.000],
  ["M9", 266.760, 277.000],
  ["M9", 266.760, 281.000],
  ["M9", 327.240, 19.000],
  ["M9", 327.240, 23.000],
  ["M9", 327.240, 27.000],
  ["M9", 327.240, 31.000],
  ["M9", 318.600, 19.000],
  ["M9", 318.600, 23.000],
  ["M9", 318.600, 27.000],
  ["M9", 318.600, 31.000],
  ["M9", 327.240, 69.000],
  ["M9", 327.240, 73.000],
  ["M9", 327.240, 77.000],
  ["M9", 327.240, 81.000],
  ["M9", 318.600, 69.000],
  ["M9", 318.600, 73.000],
  ["M9", 318.600, 77.000],
  ["M9", 318.600, 81.000],
  ["M9", 327.240, 119.000],
  ["M9", 327.240, 123.000],
  ["M9", 327.240, 127.000],
  ["M9", 327.240, 131.000],
  ["M9", 318.600, 119.000],
  ["M9", 318.600, 123.000],
  ["M9", 318.600, 127.000],
  ["M9", 318.600, 131.000],
  ["M9", 327.240, 169.000],
  ["M9", 327.240, 173.000],
  ["M9", 327.240, 177.000],
  ["M9", 327.240, 181.000],
  ["M9", 318.600, 169.000],
  ["M9", 318.600, 173.000],
  ["M9", 318.600, 177.000],
  ["M9", 318.600, 181.000],
  ["M9", 327.240, 219.000],
  ["M9", 327.240, 223.000],
  ["M9", 327.240, 227.000],
  ["M9", 327.240, 231.000],
  ["M9", 318.600, 219.000],
  ["M9", 318.600, 223.000],
  ["M9", 318.600, 227.000],
  ["M9", 318.600, 231.000],
  ["M9", 327.240, 269.000],
  ["M9", 327.240, 273.000],
  ["M9", 327.240, 277.000],
  ["M9", 327.240, 281.000],
  ["M9", 318.600, 269.000],
  ["M9", 318.600, 273.000],
  ["M9", 318.600, 277.000],
  ["M9", 318.600, 281.000],
  ["M9", 379.080, 19.000],
  ["M9", 379.080, 23.000],
  ["M9", 379.080, 27.000],
  ["M9", 379.080, 31.000],
  ["M9", 370.440, 19.000],
  ["M9", 370.440, 23.000],
  ["M9", 370.440, 27.000],
  ["M9", 370.440, 31.000],
  ["M9", 379.080, 69.000],
  ["M9", 379.080, 73.000],
  ["M9", 379.080, 77.000],
  ["M9", 379.080, 81.000],
  ["M9", 370.440, 69.000],
  ["M9", 370.440, 73.000],
  ["M9", 370.440, 77.000],
  ["M9", 370.440, 81.000],
  ["M9", 379.080, 119.000],
  ["M9", 379.080, 123.000],
  ["M9", 379.080, 127.000],
  ["M9", 379.080, 131.000],
  ["M9", 370.440, 119.000],
  ["M9", 370.440, 123.000],
  ["M9", 370.440, 127.000],
  ["M9", 370.440, 131.000],
  ["M9", 379.080, 169.000],
  ["M9", 379.080, 173.000],
  ["M9", 379.080, 177.000],
  ["M9", 379.080, 181.000],
  ["M9", 370.440, 169.000],
  ["M9", 370.440, 173.000],
  ["M9", 370.440, 177.000],
  ["M9", 370.440, 181.000],
  ["M9", 379.080, 219.000],
  ["M9", 379.080, 223.000],
  ["M9", 379.080, 227.000],
  ["M9", 379.080, 231.000],
  ["M9", 370.440, 219.000],
  ["M9", 370.440, 223.000],
  ["M9", 370.440, 227.000],
  ["M9", 370.440, 231.000],
  ["M9", 379.080, 269.000],
  ["M9", 379.080, 273.000],
  ["M9", 379.080, 277.000],
  ["M9", 379.080, 281.000],
  ["M9", 370.440, 269.000],
  ["M9", 370.440, 273.000],
  ["M9", 370.440, 277.000],
  ["M9", 370.440, 281.000],
  ["M9", 430.920, 19.000],
  ["M9", 430.920, 23.000],
  ["M9", 430.920, 27.000],
  ["M9", 430.920, 31.000],
  ["M9", 422.280, 19.000],
  ["M9", 422.280, 23.000],
  ["M9", 422.280, 27.000],
  ["M9", 422.280, 31.000],
  ["M9", 430.920, 69.000],
  ["M9", 430.920, 73.000],
  ["M9", 430.920, 77.000],
  ["M9", 430.920, 81.000],
  ["M9", 422.280, 69.000],
  ["M9", 422.280, 73.000],
  ["M9", 422.280, 77.000],
  ["M9", 422.280, 81.000],
  ["M9", 430.920, 119.000],
  ["M9", 430.920, 123.000],
  ["M9", 430.920, 127.000],
  ["M9", 430.920, 131.000],
  ["M9", 422.280, 119.000],
  ["M9", 422.280, 123.000],
  ["M9", 422.280, 127.000],
  ["M9", 422.280, 131.000],
  ["M9", 430.920, 169.000],
  ["M9", 430.920, 173.000],
  ["M9", 430.920, 177.000],
  ["M9", 430.920, 181.000],
  ["M9", 422.280, 169.000],
  ["M9", 422.280, 173.000],
  ["M9", 422.280, 177.000],
  ["M9", 422.280, 181.000],
  ["M9", 430.920, 219.000],
  ["M9", 430.920, 223.000],
  ["M9", 430.920, 227.000],
  ["M9", 430.920, 231.000],
  ["M9", 422.280, 219.000],
  ["M9", 422.280, 223.000],
  ["M9", 422.280, 227.000],
  ["M9", 422.280, 231.000],
  ["M9", 430.920, 269.000],
  ["M9", 430.920, 273.000],
  ["M9", 430.920, 277.000],
  ["M9", 430.920, 281.000],
  ["M9", 422.280, 269.000],
  ["M9", 422.280, 273.000],
  ["M9", 422.280, 277.000],
  ["M9", 422.280, 281.000]
]
sources.VSS = [
  ["M9", 55.080, 44.000],
  ["M9", 55.080, 48.000],
  ["M9", 55.080, 52.000],
  ["M9", 55.080, 56.000],
  ["M9", 46.440, 44.000],
  ["M9", 46.440, 48.000],
  ["M9", 46.440, 52.000],
  ["M9", 46.440, 56.000],
  ["M9", 55.080, 94.000],
  ["M9", 55.080, 98.000],
  ["M9", 55.080, 102.000],
  ["M9", 55.080, 106.000],
  ["M9", 46.440, 94.000],
  ["M9", 46.440, 98.000],
  ["M9", 46.440, 102.000],
  ["M9", 46.440, 106.000],
  ["M9", 55.080, 144.000],
  ["M9", 55.080, 148.000],
  ["M9", 55.080, 152.000],
  ["M9", 55.080, 156.000],
  ["M9", 46.440, 144.000],
  ["M9", 46.440, 148.000],
  ["M9", 46.440, 152.000],
  ["M9", 46.440, 156.000],
  ["M9", 55.080, 194.000],
  ["M9", 55.080, 198.000],
  ["M9", 55.080, 202.000],
  ["M9", 55.080, 206.000],
  ["M9", 46.440, 194.000],
  ["M9", 46.440, 198.000],
  ["M9", 46.440, 202.000],
  ["M9", 46.440, 206.000],
  ["M9", 55.080, 244.000],
  ["M9", 55.080, 248.000],
  ["M9", 55.080, 252.000],
  ["M9", 55.080, 256.000],
  ["M9", 46.440, 244.000],
  ["M9", 46.440, 248.000],
  ["M9", 46.440, 252.000],
  ["M9", 46.440, 256.000],
  ["M9", 106.920, 44.000],
  ["M9", 106.920, 48.000],
  ["M9", 106.920, 52.000],
  ["M9", 106.920, 56.000],
  ["M9", 98.280, 44.000],
  ["M9", 98.280, 48.000],
  ["M9", 98.280, 52.000],
  ["M9", 98.280, 56.000],
  ["M9", 106.920, 94.000],
  ["M9", 106.920, 98.000],
  ["M9", 106.920, 102.000],
  ["M9", 106.920, 106.000],
  ["M9", 98.280, 94.000],
  ["M9", 98.280, 98.000],
  ["M9", 98.280, 102.000],
  ["M9", 98.280, 106.000],
  ["M9", 106.920, 144.000],
  ["M9", 106.920, 148.000],
  ["M9", 106.920, 152.000],
  ["M9", 106.920, 156.000],
  ["M9", 98.280, 144.000],
  ["M9", 98.280, 148.000],
  ["M9", 98.280, 152.000],
  ["M9", 98.280, 156.000],
  ["M9", 106.920, 194.000],
  ["M9", 106.920, 198.000],
  ["M9", 106.920, 202.000],
  ["M9", 106.920, 206.000],
  ["M9", 98.280, 194.000],
  ["M9", 98.280, 198.000],
  ["M9", 98.280, 202.000],
  ["M9", 98.280, 206.000],
  ["M9", 106.920, 244.000],
  ["M9", 106.920, 248.000],
  ["M9", 106.920, 252.000],
  ["M9", 106.920, 256.000],
  ["M9", 98.280, 244.000],
  ["M9", 98.280, 248.000],
  ["M9", 98.280, 252.000],
  ["M9", 98.280, 256.000],
  ["M9", 158.760, 44.000],
  ["M9", 158.760, 48.000],
  ["M9", 158.760, 52.000],
  ["M9", 158.760, 56.000],
  ["M9", 150.120, 44.000],
  ["M9", 150.120, 48.000],
  ["M9", 150.120, 52.000],
  ["M9", 150.120, 56.000],
  ["M9", 141.480, 44.000],
  ["M9", 141.480, 48.000],
  ["M9", 141.480, 52.000],
  ["M9", 141.480, 56.000],
  ["M9", 158.760, 94.000],
  ["M9", 158.760, 98.000],
  ["M9", 158.760, 102.000],
  ["M9", 158.760, 106.000],
  ["M9", 150.120, 94.000],
  ["M9", 150.120, 98.000],
  ["M9", 150.120, 102.000],
  ["M9", 150.120, 106.000],
  ["M9", 141.480, 94.000],
  ["M9", 141.480, 98.000],
  ["M9", 141.480, 102.000],
  ["M9", 141.480, 106.000],
  ["M9", 158.760, 144.000],
  ["M9", 158.760, 148.000],
  ["M9", 158.760, 152.000],
  ["M9", 158.760, 156.000],
  ["M9", 150.120, 144.000],
  ["M9", 150.120, 148.000],
  ["M9", 150.120, 152.000],
  ["M9", 150.120, 156.000],
  ["M9", 141.480, 144.000],
  ["M9", 141.480, 148.000],
  ["M9", 141.480, 152.000],
  ["M9", 141.480, 156.000],
  ["M9", 158.760, 194.000],
  ["M9", 158.760, 198.000],
  ["M9", 158.760, 202.000],
  ["M9", 158.760, 206.000],
  ["M9", 150.120, 194.000],
  ["M9", 150.120, 198.000],
  ["M9", 150.120, 202.000],
  ["M9", 150.120, 206.000],
  ["M9", 141.480, 194.000],
  ["M9", 141.480, 198.000],
  ["M9", 141.480, 202.000],
  ["M9", 141.480, 206.000],
  ["M9", 158.760, 244.000],
  ["M9", 158.760, 248.000],
  ["M9", 158.760, 252.000],
  ["M9", 158.760, 256.000],
  ["M9", 150.120, 244.000],
  ["M9", 150.120, 248.000],
  ["M9", 150.120, 252.000],
  ["M9", 150.120, 256.000],
  ["M9", 141.480, 244.000],
  ["M9", 141.480, 248.000],
  ["M9", 141.480, 252.000],
  ["M9", 141.480, 256.000],
  ["M9", 201.960, 44.000],
  ["M9", 201.960, 48.000],
  ["M9", 201.960, 52.000],
  ["M9", 201.960, 56.000],
  ["M9", 193.320, 44.000],
  ["M9", 193.320, 48.000],
  ["M9", 193.320, 52.000],
  ["M9", 193.320, 56.000],
  ["M9", 201.960, 94.000],
  ["M9", 201.960, 98.000],
  ["M9", 201.960, 102.000],
  ["M9", 201.960, 106.000],
  ["M9", 193.320, 94.000],
  ["M9", 193.320, 98.000],
  ["M9", 193.320, 102.000],
  ["M9", 193.320, 106.000],
  ["M9", 201.960, 144.000],
  ["M9", 201.960, 148.000],
  ["M9", 201.960, 152.000],
  ["M9", 201.960, 156.000],
  ["M9", 193.320, 144.000],
  ["M9", 193.320, 148.000],
  ["M9", 193.320, 152.000],
  ["M9", 193.320, 156.000],
  ["M9", 201.960, 194.000],
  ["M9", 201.960, 198.000],
  ["M9", 201.960, 202.000],
  ["M9", 201.960, 206.000],
  ["M9", 193.320, 194.000],
  ["M9", 193.320, 198.000],
  ["M9", 193.320, 202.000],
  ["M9", 193.320, 206.000],
  ["M9", 201.960, 244.000],
  ["M9", 201.960, 248.000],
  ["M9", 201.960, 252.000],
  ["M9", 201.960, 256.000],
  ["M9", 193.320, 244.000],
  ["M9", 193.320, 248.000],
  ["M9", 193.320, 252.000],
  ["M9", 193.320, 256.000],
  ["M9", 253.800, 44.000],
  ["M9", 253.800, 48.000],
  ["M9", 253.800, 52.000],
  ["M9", 253.800, 56.000],
  ["M9", 245.160, 44.000],
  ["M9", 245.160, 48.000],
  ["M9", 245.160, 52.000],
  ["M9", 245.160, 56.000],
  ["M9", 253.800, 94.000],
  ["M9", 253.800, 98.000],
  ["M9", 253.800, 102.000],
  ["M9", 253.800, 106.000],
  ["M9", 245.160, 94.000],
  ["M9", 245.160, 98.000],
  ["M9", 245.160, 102.000],
  ["M9", 245.160, 106.000],
  ["M9", 253.800, 144.000],
  ["M9", 253.800, 148.000],
  ["M9", 253.800, 152.000],
  ["M9", 253.800, 156.000],
  ["M9", 245.160, 144.000],
  ["M9", 245.160, 148.000],
  ["M9", 245.160, 152.000],
  ["M9", 245.160, 156.000],
  ["M9", 253.800, 194.000],
  ["M9", 253.800, 198.000],
  ["M9", 253.800, 202.000],
  ["M9", 253.800, 206.000],
  ["M9", 245.160, 194.000],
  ["M9", 245.160, 198.000],
  ["M9", 245.160, 202.000],
  ["M9", 245.160, 206.000],
  ["M9", 253.800, 244.000],
  ["M9", 253.800, 248.000],
  ["M9", 253.800, 252.000],
  ["M9", 253.800, 256.000],
  ["M9", 245.160, 244.000],
  ["M9", 245.160, 248.000],
  ["M9", 245.160, 252.000],
  ["M9", 245.160, 256.000],
  ["M9", 305.640, 44.000],
  ["M9", 305.640, 48.000],
  ["M9", 305.640, 52.000],
  ["M9", 305.640, 56.000],
  ["M9", 297.000, 44.000],
  ["M9", 297.000, 48.000],
  ["M9", 297.000, 52.000],
  ["M9", 297.000, 56.000],
  ["M9", 305.640, 94.000],
  ["M9", 305.640, 98.000],
  ["M9", 305.640, 102.000],
  ["M9", 305.640, 106.000],
  ["M9", 297.000, 94.000],
  ["M9", 297.000, 98.000],
  ["M9", 297.000, 102.000],
  ["M9", 297.000, 106.000],
  ["M9", 305.640, 144.000],
  ["M9", 305.640, 148.000],
  ["M9", 305.640, 152.000],
  ["M9", 305.640, 156.000],
  ["M9", 297.000, 144.000],
  ["M9", 297.000, 148.000],
  ["M9", 297.000, 152.000],
  ["M9", 297.000, 156.000],
  ["M9", 305.640, 194.000],
  ["M9", 305.640, 198.000],
  ["M9", 305.640, 202.000],
  ["M9", 305.640, 206.000],
  ["M9", 297.000, 194.000],
  ["M9", 297.000, 198.000],
  ["M9", 297.000, 202.000],
  ["M9", 297.000, 206.000],
  ["M9", 305.640, 244.000],
  ["M9", 305.640, 248.000],
  ["M9", 305.640, 252.000],
  ["M9", 305.640, 256.000],
  ["M9", 297.000, 244.000],
  ["M9", 297.000, 248.000],
  ["M9", 297.000, 252.000],
  ["M9", 297.000, 256.000],
  ["M9", 357.480, 44.000],
  ["M9", 357.480, 48.000],
  ["M9", 357.480, 52.000],
  ["M9", 357.480, 56.000],
  ["M9", 348.840, 44.000],
  ["M9", 348.840, 48.000],
  ["M9", 348.840, 52.000],
  ["M9", 348.840, 56.000],
  ["M9", 357.480, 94.000],
  ["M9", 357.480, 98.000],
  ["M9", 357.480, 102.000],
  ["M9", 357.480, 106.000],
  ["M9", 348.840, 94.000],
  ["M9", 348.840, 98.000],
  ["M9", 348.840, 102.000],
  ["M9", 348.840, 106.000],
  ["M9", 357.480, 144.000],
  ["M9", 357.480, 148.000],
  ["M9", 357.480, 152.000],
  ["M9", 357.480, 156.000],
  ["M9", 348.840, 144.000],
  ["M9", 348.840, 148.000],
  ["M9", 348.840, 152.000],
  ["M9", 348.840, 156.000],
  ["M9", 357.480, 194.000],
  ["M9", 357.480, 198.000],
  ["M9", 357.480, 202.000],
  ["M9", 357.480, 206.000],
  ["M9", 348.840, 194.000],
  ["M9", 348.840, 198.000],
  ["M9", 348.840, 202.000],
  ["M9", 348.840, 206.000],
  ["M9", 357.480, 244.000],
  ["M9", 357.480, 248.000],
  ["M9", 357.480, 252.000],
  ["M9", 357.480, 256.000],
  ["M9", 348.840, 244.000],
  ["M9", 348.840, 248.000],
  ["M9", 348.840, 252.000],
  ["M9", 348.840, 256.000],
  ["M9", 400.680, 44.000],
  ["M9", 400.680, 48.000],
  ["M9", 400.680, 52.000],
  ["M9", 400.680, 56.000],
  ["M9", 392.040, 44.000],
  ["M9", 392.040, 48.000],
  ["M9", 392.040, 52.000],
  ["M9", 392.040, 56.000],
  ["M9", 400.680, 94.000],
  ["M9", 400.680, 98.000],
  ["M9", 400.680, 102.000],
  ["M9", 400.680, 106.000],
  ["M9", 392.040, 94.000],
  ["M9", 392.040, 98.000],
  ["M9", 392.040, 102.000],
  ["M9", 392.040, 106.000],
  ["M9", 400.680, 144.000],
  ["M9", 400.680, 148.000],
  ["M9", 400.680, 152.000],
  ["M9", 400.680, 156.000],
  ["M9", 392.040, 144.000],
  ["M9", 392.040, 148.000],
  ["M9", 392.040, 152.000],
  ["M9", 392.040, 156.000],
  ["M9", 400.680, 194.000],
  ["M9", 400.680, 198.000],
  ["M9", 400.680, 202.000],
  ["M9", 400.680, 206.000],
  ["M9", 392.040, 194.000],
  ["M9", 392.040, 198.000],
  ["M9", 392.040, 202.000],
  ["M9", 392.040, 206.000],
  ["M9", 400.680, 244.000],
  ["M9", 400.680, 248.000],
  ["M9", 400.680, 252.000],
  ["M9", 400.680, 256.000],
  ["M9", 392.040, 244.000],
  ["M9", 392.040, 248.000],
  ["M9", 392.040, 252.000],
  ["M9", 392.040, 256.000],
  ["M9", 452.520, 44.000],
  ["M9", 452.520, 48.000],
  ["M9", 452.520, 52.000],
  ["M9", 452.520, 56.000],
  ["M9", 443.880, 44.000],
  ["M9", 443.880, 48.000],
  ["M9", 443.880, 52.000],
  ["M9", 443.880, 56.000],
  ["M9", 452.520, 94.000],
  ["M9", 452.520, 98.000],
  ["M9", 452.520, 102.000],
  ["M9", 452.520, 106.000],
  ["M9", 443.880, 94.000],
  ["M9", 443.880, 98.000],
  ["M9", 443.880, 102.000],
  ["M9", 443.880, 106.000],
  ["M9", 452.520, 144.000],
  ["M9", 452.520, 148.000],
  ["M9", 452.520, 152.000],
  ["M9", 452.520, 156.000],
  ["M9", 443.880, 144.000],
  ["M9", 443.880, 148.000],
  ["M9", 443.880, 152.000],
  ["M9", 443.880, 156.000],
  ["M9", 452.520, 194.000],
  ["M9", 452.520, 198.000],
  ["M9", 452.520, 202.000],
  ["M9", 452.520, 206.000],
  ["M9", 443.880, 194.000],
  ["M9", 443.880, 198.000],
  ["M9", 443.880, 202.000],
  ["M9", 443.880, 206.000],
  ["M9", 452.520, 244.000],
  ["M9", 452.520, 248.000],
  ["M9", 452.520, 252.000],
  ["M9", 452.520, 256.000],
  ["M9", 443.880, 244.000],
  ["M9", 443.880, 248.000],
  ["M9", 443.880, 252.000],
  ["M9", 443.880, 256.000]
]
