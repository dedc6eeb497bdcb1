# Supply feed points of the IR-drop check, written by scripts/supply_sources.tcl from the power grid
[power]
sources.VPWR = [
  ["met4", 2921.480, 55.880],
  ["met4", 2921.480, 235.880],
  ["met4", 2921.480, 415.880],
  ["met4", 2921.480, 595.880],
  ["met4", 2921.480, 775.880],
  ["met4", 2921.480, 955.880],
  ["met4", 2921.480, 1135.880],
  ["met4", 2921.480, 1315.880],
  ["met4", 2921.480, 1495.880],
  ["met4", 2921.480, 1675.880],
  ["met4", 2875.940, 55.880],
  ["met4", 2875.940, 235.880],
  ["met4", 2875.940, 415.880],
  ["met4", 2875.940, 595.880],
  ["met4", 2875.940, 775.880],
  ["met4", 2875.940, 955.880],
  ["met4", 2875.940, 1135.880],
  ["met4", 2875.940, 1315.880],
  ["met4", 2830.400, 55.880],
  ["met4", 2830.400, 235.880],
  ["met4", 2830.400, 415.880],
  ["met4", 2830.400, 595.880],
  ["met4", 2830.400, 775.880],
  ["met4", 2830.400, 955.880],
  ["met4", 2830.400, 1135.880],
  ["met4", 2830.400, 1315.880],
  ["met4", 2784.860, 55.880],
  ["met4", 2784.860, 235.880],
  ["met4", 2784.860, 415.880],
  ["met4", 2784.860, 595.880],
  ["met4", 2784.860, 775.880],
  ["met4", 2784.860, 955.880],
  ["met4", 2784.860, 1135.880],
  ["met4", 2784.860, 1315.880],
  ["met4", 2739.320, 55.880],
  ["met4", 2739.320, 235.880],
  ["met4", 2739.320, 415.880],
  ["met4", 2739.320, 595.880],
  ["met4", 2739.320, 775.880],
  ["met4", 2739.320, 955.880],
  ["met4", 2739.320, 1135.880],
  ["met4", 2739.320, 1315.880],
  ["met4", 2693.780, 55.880],
  ["met4", 2693.780, 235.880],
  ["met4", 2693.780, 415.880],
  ["met4", 2693.780, 595.880],
  ["met4", 2693.780, 775.880],
  ["met4", 2693.780, 955.880],
  ["met4", 2693.780, 1135.880],
  ["met4", 2693.780, 1315.880],
  ["met4", 2648.240, 55.880],
  ["met4", 2648.240, 235.880],
  ["met4", 2648.240, 415.880],
  ["met4", 2648.240, 595.880],
  ["met4", 2648.240, 775.880],
  ["met4", 2648.240, 955.880],
  ["met4", 2648.240, 1135.880],
  ["met4", 2648.240, 1315.880],
  ["met4", 2602.700, 55.880],
  ["met4", 2602.700, 235.880],
  ["met4", 2602.700, 415.880],
  ["met4", 2602.700, 595.880],
  ["met4", 2602.700, 775.880],
  ["met4", 2602.700, 955.880],
  ["met4", 2602.700, 1135.880],
  ["met4", 2602.700, 1315.880],
  ["met4", 2557.160, 55.880],
  ["met4", 2557.160, 235.880],
  ["met4", 2557.160, 415.880],
  ["met4", 2557.160, 595.880],
  ["met4", 2557.160, 775.880],
  ["met4", 2557.160, 955.880],
  ["met4", 2557.160, 1135.880],
  ["met4", 2557.160, 1315.880],
  ["met4", 2511.620, 55.880],
  ["met4", 2511.620, 235.880],
  ["met4", 2511.620, 415.880],
  ["met4", 2511.620, 595.880],
  ["met4", 2511.620, 775.880],
  ["met4", 2511.620, 955.880],
  ["met4", 2511.620, 1135.880],
  ["met4", 2511.620, 1315.880],
  ["met4", 2466.080, 55.880],
  ["met4", 2466.080, 235.880],
  ["met4", 2466.080, 415.880],
  ["met4", 2466.080, 595.880],
  ["met4", 2466.080, 775.880],
  ["met4", 2466.080, 955.880],
  ["met4", 2466.080, 1135.880],
  ["met4", 2466.080, 1315.880],
  ["met4", 2420.540, 55.880],
  ["met4", 2420.540, 235.880],
  ["met4", 2420.540, 415.880],
  ["met4", 2420.540, 595.880],
  ["met4", 2420.540, 775.880],
  ["met4", 2420.540, 955.880],
  ["met4", 2420.540, 1135.880],
  ["met4", 2420.540, 1315.880],
  ["met4", 2375.000, 55.880],
  ["met4", 2375.000, 235.880],
  ["met4", 2375.000, 415.880],
  ["met4", 2375.000, 595.880],
  ["met4", 2375.000, 775.880],
  ["met4", 2375.000, 955.880],
  ["met4", 2375.000, 1135.880],
  ["met4", 2375.000, 1315.880],
  ["met4", 2329.460, 55.880],
  ["met4", 2329.460, 235.880],
  ["met4", 2329.460, 415.880],
  ["met4", 2329.460, 595.880],
  ["met4", 2329.460, 775.880],
  ["met4", 2329.460, 955.880],
  ["met4", 2329.460, 1135.880],
  ["met4", 2329.460, 1315.880],
  ["met4", 2283.920, 55.880],
  ["met4", 2283.920, 235.880],
  ["met4", 2283.920, 415.880],
  ["met4", 2283.920, 595.880],
  ["met4", 2283.920, 775.880],
  ["met4", 2283.920, 955.880],
  ["met4", 2283.920, 1135.880],
  ["met4", 2283.920, 1315.880],
  ["met4", 2238.380, 55.880],
  ["met4", 2238.380, 235.880],
  ["met4", 2238.380, 415.880],
  ["met4", 2238.380, 595.880],
  ["met4", 2238.380, 775.880],
  ["met4", 2238.380, 955.880],
  ["met4", 2238.380, 1135.880],
  ["met4", 2238.380, 1315.880],
  ["met4", 2192.840, 55.880],
  ["met4", 2192.840, 235.880],
  ["met4", 2192.840, 415.880],
  ["met4", 2192.840, 595.880],
  ["met4", 2192.840, 775.880],
  ["met4", 2192.840, 955.880],
  ["met4", 2192.840, 1135.880],
  ["met4", 2192.840, 1315.880],
  ["met4", 2192.840, 1495.880],
  ["met4", 2192.840, 1675.880],
  ["met4", 2147.300, 595.880],
  ["met4", 2147.300, 775.880],
  ["met4", 2147.300, 955.880],
  ["met4", 2147.300, 1135.880],
  ["met4", 2147.300, 1315.880],
  ["met4", 2101.760, 595.880],
  ["met4", 2101.760, 775.880],
  ["met4", 2101.760, 955.880],
  ["met4", 2101.760, 1135.880],
  ["met4", 2101.760, 1315.880],
  ["met4", 2056.220, 595.880],
  ["met4", 2056.220, 775.880],
  ["met4", 2056.220, 955.880],
  ["met4", 2056.220, 1135.880],
  ["met4", 2056.220, 1315.880],
  ["met4", 2010.680, 595.880],
  ["met4", 2010.680, 775.880],
  ["met4", 2010.680, 955.880],
  ["met4", 2010.680, 1135.880],
  ["met4", 2010.680, 1315.880],
  ["met4", 1965.140, 595.880],
  ["met4", 1965.140, 775.880],
  ["met4", 1965.140, 955.880],
  ["met4", 1965.140, 1135.880],
  ["met4", 1965.140, 1315.880],
  ["met4", 1919.600, 595.880],
  ["met4", 1919.600, 775.880],
  ["met4", 1919.600, 955.880],
  ["met4", 1919.600, 1135.880],
  ["met4", 1919.600, 1315.880],
  ["met4", 1874.060, 595.880],
  ["met4", 1874.060, 775.880],
  ["met4", 1874.060, 955.880],
  ["met4", 1874.060, 1135.880],
  ["met4", 1874.060, 1315.880],
  ["met4", 1828.520, 595.880],
  ["met4", 1828.520, 775.880],
  ["met4", 1828.520, 955.880],
  ["met4", 1828.520, 1135.880],
  ["met4", 1828.520, 1315.880],
  ["met4", 1782.980, 595.880],
  ["met4", 1782.980, 775.880],
  ["met4", 1782.980, 955.880],
  ["met4", 1782.980, 1135.880],
  ["met4", 1782.980, 1315.880],
  ["met4", 1737.440, 595.880],
  ["met4", 1737.440, 775.880],
  ["met4", 1737.440, 955.880],
  ["met4", 1737.440, 1135.880],
  ["met4", 1737.440, 1315.880],
  ["met4", 1691.900, 595.880],
  ["met4", 1691.900, 775.880],
  ["met4", 1691.900, 955.880],
  ["met4", 1691.900, 1135.880],
  ["met4", 1691.900, 1315.880],
  ["met4", 1646.360, 595.880],
  ["met4", 1646.360, 775.880],
  ["met4", 1646.360, 955.880],
  ["met4", 1646.360, 1135.880],
  ["met4", 1646.360, 1315.880],
  ["met4", 1600.820, 595.880],
  ["met4", 1600.820, 775.880],
  ["met4", 1600.820, 955.880],
  ["met4", 1600.820, 1135.880],
  ["met4", 1600.820, 1315.880],
  ["met4", 1555.280, 595.880],
  ["met4", 1555.280, 775.880],
  ["met4", 1555.280, 955.880],
  ["met4", 1555.280, 1135.880],
  ["met4", 1555.280, 1315.880],
  ["met4", 1509.740, 595.880],
  ["met4", 1509.740, 775.880],
  ["met4", 1509.740, 955.880],
  ["met4", 1509.740, 1135.880],
  ["met4", 1509.740, 1315.880],
  ["met4", 1464.200, 55.880],
  ["met4", 1464.200, 235.880],
  ["met4", 1464.200, 415.880],
  ["met4", 1464.200, 595.880],
  ["met4", 1464.200, 775.880],
  ["met4", 1464.200, 955.880],
  ["met4", 1464.200, 1135.880],
  ["met4", 1464.200, 1315.880],
  ["met4", 1464.200, 1495.880],
  ["met4", 1464.200, 1675.880],
  ["met4", 1418.660, 595.880],
  ["met4", 1418.660, 775.880],
  ["met4", 1418.660, 955.880],
  ["met4", 1418.660, 1135.880],
  ["met4", 1418.660, 1315.880],
  ["met4", 1373.120, 595.880],
  ["met4", 1373.120, 775.880],
  ["met4", 1373.120, 955.880],
  ["met4", 1373.120, 1135.880],
  ["met4", 1373.120, 1315.880],
  ["met4", 1327.580, 595.880],
  ["met4", 1327.580, 775.880],
  ["met4", 1327.580, 955.880],
  ["met4", 1327.580, 1135.880],
  ["met4", 1327.580, 1315.880],
  ["met4", 1282.040, 595.880],
  ["met4", 1282.040, 775.880],
  ["met4", 1282.040, 955.880],
  ["met4", 1282.040, 1135.880],
  ["met4", 1282.040, 1315.880],
  ["met4", 1236.500, 595.880],
  ["met4", 1236.500, 775.880],
  ["met4", 1236.500, 955.880],
  ["met4", 1236.500, 1135.880],
  ["met4", 1236.500, 1315.880],
  ["met4", 1190.960, 595.880],
  ["met4", 1190.960, 775.880],
  ["met4", 1190.960, 955.880],
  ["met4", 1190.960, 1135.880],
  ["met4", 1190.960, 1315.880],
  ["met4", 1145.420, 595.880],
  ["met4", 1145.420, 775.880],
  ["met4", 1145.420, 955.880],
  ["met4", 1145.420, 1135.880],
  ["met4", 1145.420, 1315.880],
  ["met4", 1099.880, 595.880],
  ["met4", 1099.880, 775.880],
  ["met4", 1099.880, 955.880],
  ["met4", 1099.880, 1135.880],
  ["met4", 1099.880, 1315.880],
  ["met4", 1054.340, 595.880],
  ["met4", 1054.340, 775.880],
  ["met4", 1054.340, 955.880],
  ["met4", 1054.340, 1135.880],
  ["met4", 1054.340, 1315.880],
  ["met4", 1008.800, 595.880],
  ["met4", 1008.800, 775.880],
  ["met4", 1008.800, 955.880],
  ["met4", 1008.800, 1135.880],
  ["met4", 1008.800, 1315.880],
  ["met4", 963.260, 595.880],
  ["met4", 963.260, 775.880],
  ["met4", 963.260, 955.880],
  ["met4", 963.260, 1135.880],
  ["met4", 963.260, 1315.880],
  ["met4", 917.720, 595.880],
  ["met4", 917.720, 775.880],
  ["met4", 917.720, 955.880],
  ["met4", 917.720, 1135.880],
  ["met4", 917.720, 1315.880],
  ["met4", 872.180, 595.880],
  ["met4", 872.180, 775.880],
  ["met4", 872.180, 955.880],
  ["met4", 872.180, 1135.880],
  ["met4", 872.180, 1315.880],
  ["met4", 826.640, 595.880],
  ["met4", 826.640, 775.880],
  ["met4", 826.640, 955.880],
  ["met4", 826.640, 1135.880],
  ["met4", 826.640, 1315.880],
  ["met4", 781.100, 595.880],
  ["met4", 781.100, 775.880],
  ["met4", 781.100, 955.880],
  ["met4", 781.100, 1135.880],
  ["met4", 781.100, 1315.880],
  ["met4", 735.560, 55.880],
  ["met4", 735.560, 235.880],
  ["met4", 735.560, 415.880],
  ["met4", 735.560, 595.880],
  ["met4", 735.560, 775.880],
  ["met4", 735.560, 955.880],
  ["met4", 735.560, 1135.880],
  ["met4", 735.560, 1315.880],
  ["met4", 735.560, 1495.880],
  ["met4", 735.560, 1675.880],
  ["met4", 690.020, 595.880],
  ["met4", 690.020, 775.880],
  ["met4", 690.020, 955.880],
  ["met4", 690.020, 1135.880],
  ["met4", 690.020, 1315.880],
  ["met4", 644.480, 595.880],
  ["met4", 644.480, 775.880],
  ["met4", 644.480, 955.880],
  ["met4", 644.480, 1135.880],
  ["met4", 644.480, 1315.880],
  ["met4", 598.940, 595.880],
  ["met4", 598.940, 775.880],
  ["met4", 598.940, 955.880],
  ["met4", 598.940, 1135.880],
  ["met4", 598.940, 1315.880],
  ["met4", 553.400, 595.880],
  ["met4", 553.400, 775.880],
  ["met4", 553.400, 955.880],
  ["met4", 553.400, 1135.880],
  ["met4", 553.400, 1315.880],
  ["met4", 507.860, 595.880],
  ["met4", 507.860, 775.880],
  ["met4", 507.860, 955.880],
  ["met4", 507.860, 1135.880],
  ["met4", 507.860, 1315.880],
  ["met4", 462.320, 595.880],
  ["met4", 462.320, 775.880],
  ["met4", 462.320, 955.880],
  ["met4", 462.320, 1135.880],
  ["met4", 462.320, 1315.880],
  ["met4", 416.780, 595.880],
  ["met4", 416.780, 775.880],
  ["met4", 416.780, 955.880],
  ["met4", 416.780, 1135.880],
  ["met4", 416.780, 1315.880],
  ["met4", 371.240, 595.880],
  ["met4", 371.240, 775.880],
  ["met4", 371.240, 955.880],
  ["met4", 371.240, 1135.880],
  ["met4", 371.240, 1315.880],
  ["met4", 325.700, 595.880],
  ["met4", 325.700, 775.880],
  ["met4", 325.700, 955.880],
  ["met4", 325.700, 1135.880],
  ["met4", 325.700, 1315.880],
  ["met4", 280.160, 595.880],
  ["met4", 280.160, 775.880],
  ["met4", 280.160, 955.880],
  ["met4", 280.160, 1135.880],
  ["met4", 280.160, 1315.880],
  ["met4", 234.620, 595.880],
  ["met4", 234.620, 775.880],
  ["met4", 234.620, 955.880],
  ["met4", 234.620, 1135.880],
  ["met4", 234.620, 1315.880],
  ["met4", 189.080, 595.880],
  ["met4", 189.080, 775.880],
  ["met4", 189.080, 955.880],
  ["met4", 189.080, 1135.880],
  ["met4", 189.080, 1315.880],
  ["met4", 143.540, 595.880],
  ["met4", 143.540, 775.880],
  ["met4", 143.540, 955.880],
  ["met4", 143.540, 1135.880],
  ["met4", 143.540, 1315.880],
  ["met4", 98.000, 595.880],
  ["met4", 98.000, 775.880],
  ["met4", 98.000, 955.880],
  ["met4", 98.000, 1135.880],
  ["met4", 98.000, 1315.880],
  ["met4", 52.460, 595.880],
  ["met4", 52.460, 775.880],
  ["met4", 52.460, 955.880],
  ["met4", 52.460, 1135.880],
  ["met4", 52.460, 1315.880]
]
sources.VGND = [
  ["met4", 2898.710, 145.880],
  ["met4", 2898.710, 325.880],
  ["met4", 2898.710, 505.880],
  ["met4", 2898.710, 685.880],
  ["met4", 2898.710, 865.880],
  ["met4", 2898.710, 1045.880],
  ["met4", 2898.710, 1225.880],
  ["met4", 2853.170, 145.880],
  ["met4", 2853.170, 325.880],
  ["met4", 2853.170, 505.880],
  ["met4", 2853.170, 685.880],
  ["met4", 2853.170, 865.880],
  ["met4", 2853.170, 1045.880],
  ["met4", 2853.170, 1225.880],
  ["met4", 2807.630, 145.880],
  ["met4", 2807.630, 325.880],
  ["met4", 2807.630, 505.880],
  ["met4", 2807.630, 685.880],
  ["met4", 2807.630, 865.880],
  ["met4", 2807.630, 1045.880],
  ["met4", 2807.630, 1225.880],
  ["met4", 2762.090, 145.880],
  ["met4", 2762.090, 325.880],
  ["met4", 2762.090, 505.880],
  ["met4", 2762.090, 685.880],
  ["met4", 2762.090, 865.880],
  ["met4", 2762.090, 1045.880],
  ["met4", 2762.090, 1225.880],
  ["met4", 2716.550, 145.880],
  ["met4", 2716.550, 325.880],
  ["met4", 2716.550, 505.880],
  ["met4", 2716.550, 685.880],
  ["met4", 2716.550, 865.880],
  ["met4", 2716.550, 1045.880],
  ["met4", 2716.550, 1225.880],
  ["met4", 2671.010, 145.880],
  ["met4", 2671.010, 325.880],
  ["met4", 2671.010, 505.880],
  ["met4", 2671.010, 685.880],
  ["met4", 2671.010, 865.880],
  ["met4", 2671.010, 1045.880],
  ["met4", 2671.010, 1225.880],
  ["met4", 2625.470, 145.880],
  ["met4", 2625.470, 325.880],
  ["met4", 2625.470, 505.880],
  ["met4", 2625.470, 685.880],
  ["met4", 2625.470, 865.880],
  ["met4", 2625.470, 1045.880],
  ["met4", 2625.470, 1225.880],
  ["met4", 2579.930, 145.880],
  ["met4", 2579.930, 325.880],
  ["met4", 2579.930, 505.880],
  ["met4", 2579.930, 685.880],
  ["met4", 2579.930, 865.880],
  ["met4", 2579.930, 1045.880],
  ["met4", 2579.930, 1225.880],
  ["met4", 2534.390, 145.880],
  ["met4", 2534.390, 325.880],
  ["met4", 2534.390, 505.880],
  ["met4", 2534.390, 685.880],
  ["met4", 2534.390, 865.880],
  ["met4", 2534.390, 1045.880],
  ["met4", 2534.390, 1225.880],
  ["met4", 2488.850, 145.880],
  ["met4", 2488.850, 325.880],
  ["met4", 2488.850, 505.880],
  ["met4", 2488.850, 685.880],
  ["met4", 2488.850, 865.880],
  ["met4", 2488.850, 1045.880],
  ["met4", 2488.850, 1225.880],
  ["met4", 2443.310, 145.880],
  ["met4", 2443.310, 325.880],
  ["met4", 2443.310, 505.880],
  ["met4", 2443.310, 685.880],
  ["met4", 2443.310, 865.880],
  ["met4", 2443.310, 1045.880],
  ["met4", 2443.310, 1225.880],
  ["met4", 2397.770, 145.880],
  ["met4", 2397.770, 325.880],
  ["met4", 2397.770, 505.880],
  ["met4", 2397.770, 685.880],
  ["met4", 2397.770, 865.880],
  ["met4", 2397.770, 1045.880],
  ["met4", 2397.770, 1225.880],
  ["met4", 2352.230, 145.880],
  ["met4", 2352.230, 325.880],
  ["met4", 2352.230, 505.880],
  ["met4", 2352.230, 685.880],
  ["met4", 2352.230, 865.880],
  ["met4", 2352.230, 1045.880],
  ["met4", 2352.230, 1225.880],
  ["met4", 2306.690, 145.880],
  ["met4", 2306.690, 325.880],
  ["met4", 2306.690, 505.880],
  ["met4", 2306.690, 685.880],
  ["met4", 2306.690, 865.880],
  ["met4", 2306.690, 1045.880],
  ["met4", 2306.690, 1225.880],
  ["met4", 2261.150, 145.880],
  ["met4", 2261.150, 325.880],
  ["met4", 2261.150, 505.880],
  ["met4", 2261.150, 685.880],
  ["met4", 2261.150, 865.880],
  ["met4", 2261.150, 1045.880],
  ["met4", 2261.150, 1225.880],
  ["met4", 2215.610, 145.880],
  ["met4", 2215.610, 325.880],
  ["met4", 2215.610, 505.880],
  ["met4", 2215.610, 685.880],
  ["met4", 2215.610, 865.880],
  ["met4", 2215.610, 1045.880],
  ["met4", 2215.610, 1225.880],
  ["met4", 2215.610, 1405.880],
  ["met4", 2215.610, 1585.880],
  ["met4", 2215.610, 1765.880],
  ["met4", 2170.070, 685.880],
  ["met4", 2170.070, 865.880],
  ["met4", 2170.070, 1045.880],
  ["met4", 2170.070, 1225.880],
  ["met4", 2124.530, 685.880],
  ["met4", 2124.530, 865.880],
  ["met4", 2124.530, 1045.880],
  ["met4", 2124.530, 1225.880],
  ["met4", 2078.990, 685.880],
  ["met4", 2078.990, 865.880],
  ["met4", 2078.990, 1045.880],
  ["met4", 2078.990, 1225.880],
  ["met4", 2033.450, 685.880],
  ["met4", 2033.450, 865.880],
  ["met4", 2033.450, 1045.880],
  ["met4", 2033.450, 1225.880],
  ["met4", 1987.910, 685.880],
  ["met4", 1987.910, 865.880],
  ["met4", 1987.910, 1045.880],
  ["met4", 1987.910, 1225.880],
  ["met4", 1942.370, 685.880],
  ["met4", 1942.370, 865.880],
  ["met4", 1942.370, 1045.880],
  ["met4", 1942.370, 1225.880],
  ["met4", 1896.830, 685.880],
  ["met4", 1896.830, 865.880],
  ["met4", 1896.830, 1045.880],
  ["met4", 1896.830, 1225.880],
  ["met4", 1851.290, 685.880],
  ["met4", 1851.290, 865.880],
  ["met4", 1851.290, 1045.880],
  ["met4", 1851.290, 1225.880],
  ["met4", 1805.750, 685.880],
  ["met4", 1805.750, 865.880],
  ["met4", 1805.750, 1045.880],
  ["met4", 1805.750, 1225.880],
  ["met4", 1760.210, 685.880],
  ["met4", 1760.210, 865.880],
  ["met4", 1760.210, 1045.880],
  ["met4", 1760.210, 1225.880],
  ["met4", 1714.670, 685.880],
  ["met4", 1714.670, 865.880],
  ["met4", 1714.670, 1045.880],
  ["met4", 1714.670, 1225.880],
  ["met4", 1669.130, 685.880],
  ["met4", 1669.130, 865.880],
  ["met4", 1669.130, 1045.880],
  ["met4", 1669.130, 1225.880],
  ["met4", 1623.590, 685.880],
  ["met4", 1623.590, 865.880],
  ["met4", 1623.590, 1045.880],
  ["met4", 1623.590, 1225.880],
  ["met4", 1578.050, 685.880],
  ["met4", 1578.050, 865.880],
  ["met4", 1578.050, 1045.880],
  ["met4", 1578.050, 1225.880],
  ["met4", 1532.510, 685.880],
  ["met4", 1532.510, 865.880],
  ["met4", 1532.510, 1045.880],
  ["met4", 1532.510, 1225.880],
  ["met4", 1486.970, 145.880],
  ["met4", 1486.970, 325.880],
  ["met4", 1486.970, 505.880],
  ["met4", 1486.970, 685.880],
  ["met4", 1486.970, 865.880],
  ["met4", 1486.970, 1045.880],
  ["met4", 1486.970, 1225.880],
  ["met4", 1486.970, 1405.880],
  ["met4", 1486.970, 1585.880],
  ["met4", 1486.970, 1765.880],
  ["met4", 1441.430, 685.880],
  ["met4", 1441.430, 865.880],
  ["met4", 1441.430, 1045.880],
  ["met4", 1441.430, 1225.880],
  ["met4", 1395.890, 685.880],
  ["met4", 1395.890, 865.880],
  ["met4", 1395.890, 1045.880],
  ["met4", 1395.890, 1225.880],
  ["met4", 1350.350, 685.880],
  ["met4", 1350.350, 865.880],
  ["met4", 1350.350, 1045.880],
  ["met4", 1350.350, 1225.880],
  ["met4", 1304.810, 685.880],
  ["met4", 1304.810, 865.880],
  ["met4", 1304.810, 1045.880],
  ["met4", 1304.810, 1225.880],
  ["met4", 1259.270, 685.880],
  ["met4", 1259.270, 865.880],
  ["met4", 1259.270, 1045.880],
  ["met4", 1259.270, 1225.880],
  ["met4", 1213.730, 685.880],
  ["met4", 1213.730, 865.880],
  ["met4", 1213.730, 1045.880],
  ["met4", 1213.730, 1225.880],
  ["met4", 1168.190, 685.880],
  ["met4", 1168.190, 865.880],
  ["met4", 1168.190, 1045.880],
  ["met4", 1168.190, 1225.880],
  ["met4", 1122.650, 685.880],
  ["met4", 1122.650, 865.880],
  ["met4", 1122.650, 1045.880],
  ["met4", 1122.650, 1225.880],
  ["met4", 1077.110, 685.880],
  ["met4", 1077.110, 865.880],
  ["met4", 1077.110, 1045.880],
  ["met4", 1077.110, 1225.880],
  ["met4", 1031.570, 685.880],
  ["met4", 1031.570, 865.880],
  ["met4", 1031.570, 1045.880],
  ["met4", 1031.570, 1225.880],
  ["met4", 986.030, 685.880],
  ["met4", 986.030, 865.880],
  ["met4", 986.030, 1045.880],
  ["met4", 986.030, 1225.880],
  ["met4", 940.490, 685.880],
  ["met4", 940.490, 865.880],
  ["met4", 940.490, 1045.880],
  ["met4", 940.490, 1225.880],
  ["met4", 894.950, 685.880],
  ["met4", 894.950, 865.880],
  ["met4", 894.950, 1045.880],
  ["met4", 894.950, 1225.880],
  ["met4", 849.410, 685.880],
  ["met4", 849.410, 865.880],
  ["met4", 849.410, 1045.880],
  ["met4", 849.410, 1225.880],
  ["met4", 803.870, 685.880],
  ["met4", 803.870, 865.880],
  ["met4", 803.870, 1045.880],
  ["met4", 803.870, 1225.880],
  ["met4", 758.330, 145.880],
  ["met4", 758.330, 325.880],
  ["met4", 758.330, 505.880],
  ["met4", 758.330, 685.880],
  ["met4", 758.330, 865.880],
  ["met4", 758.330, 1045.880],
  ["met4", 758.330, 1225.880],
  ["met4", 758.330, 1405.880],
  ["met4", 758.330, 1585.880],
  ["met4", 758.330, 1765.880],
  ["met4", 712.790, 685.880],
  ["met4", 712.790, 865.880],
  ["met4", 712.790, 1045.880],
  ["met4", 712.790, 1225.880],
  ["met4", 667.250, 685.880],
  ["met4", 667.250, 865.880],
  ["met4", 667.250, 1045.880],
  ["met4", 667.250, 1225.880],
  ["met4", 621.710, 685.880],
  ["met4", 621.710, 865.880],
  ["met4", 621.710, 1045.880],
  ["met4", 621.710, 1225.880],
  ["met4", 576.170, 685.880],
  ["met4", 576.170, 865.880],
  ["met4", 576.170, 1045.880],
  ["met4", 576.170, 1225.880],
  ["met4", 530.630, 685.880],
  ["met4", 530.630, 865.880],
  ["met4", 530.630, 1045.880],
  ["met4", 530.630, 1225.880],
  ["met4", 485.090, 685.880],
  ["met4", 485.090, 865.880],
  ["met4", 485.090, 1045.880],
  ["met4", 485.090, 1225.880],
  ["met4", 439.550, 685.880],
  ["met4", 439.550, 865.880],
  ["met4", 439.550, 1045.880],
  ["met4", 439.550, 1225.880],
  ["met4", 394.010, 685.880],
  ["met4", 394.010, 865.880],
  ["met4", 394.010, 1045.880],
  ["met4", 394.010, 1225.880],
  ["met4", 348.470, 685.880],
  ["met4", 348.470, 865.880],
  ["met4", 348.470, 1045.880],
  ["met4", 348.470, 1225.880],
  ["met4", 302.930, 685.880],
  ["met4", 302.930, 865.880],
  ["met4", 302.930, 1045.880],
  ["met4", 302.930, 1225.880],
  ["met4", 257.390, 685.880],
  ["met4", 257.390, 865.880],
  ["met4", 257.390, 1045.880],
  ["met4", 257.390, 1225.880],
  ["met4", 211.850, 685.880],
  ["met4", 211.850, 865.880],
  ["met4", 211.850, 1045.880],
  ["met4", 211.850, 1225.880],
  ["met4", 166.310, 685.880],
  ["met4", 166.310, 865.880],
  ["met4", 166.310, 1045.880],
  ["met4", 166.310, 1225.880],
  ["met4", 120.770, 685.880],
  ["met4", 120.770, 865.880],
  ["met4", 120.770, 1045.880],
  ["met4", 120.770, 1225.880],
  ["met4", 75.230, 685.880],
  ["met4", 75.230, 865.880],
  ["met4", 75.230, 1045.880],
  ["met4", 75.230, 1225.880]
]
