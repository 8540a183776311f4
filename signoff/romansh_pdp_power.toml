# romansh_pdp_power.toml : supply feed points, written by make from the power grid stage

[power]
sources.VDD = [
  ["met5", 2.000, 1561.280], ["met5", 2642.540, 1561.280],
  ["met5", 2.000, 1534.080], ["met5", 2642.540, 1534.080],
  ["met5", 2.000, 1506.880], ["met5", 2642.540, 1506.880],
  ["met5", 2.000, 1479.680], ["met5", 2642.540, 1479.680],
  ["met5", 2.000, 1452.480], ["met5", 2642.540, 1452.480],
  ["met5", 2.000, 1425.280], ["met5", 2642.540, 1425.280],
  ["met5", 2.000, 1398.080], ["met5", 2642.540, 1398.080],
  ["met5", 2.000, 1370.880], ["met5", 2642.540, 1370.880],
  ["met5", 2.000, 1343.680], ["met5", 2642.540, 1343.680],
  ["met5", 2.000, 1316.480], ["met5", 2642.540, 1316.480],
  ["met5", 2.000, 1289.280], ["met5", 2642.540, 1289.280],
  ["met5", 2.000, 1262.080], ["met5", 2642.540, 1262.080],
  ["met5", 2.000, 1234.880], ["met5", 2642.540, 1234.880],
  ["met5", 2.000, 1207.680], ["met5", 2642.540, 1207.680],
  ["met5", 2.000, 1180.480], ["met5", 2642.540, 1180.480],
  ["met5", 2.000, 1153.280], ["met5", 2642.540, 1153.280],
  ["met5", 2.000, 1126.080], ["met5", 2642.540, 1126.080],
  ["met5", 2.000, 1098.880], ["met5", 2642.540, 1098.880],
  ["met5", 2.000, 1071.680], ["met5", 2642.540, 1071.680],
  ["met5", 2.000, 1044.480], ["met5", 2642.540, 1044.480],
  ["met5", 2.000, 1017.280], ["met5", 2642.540, 1017.280],
  ["met5", 2.000, 990.080], ["met5", 2642.540, 990.080],
  ["met5", 2.000, 962.880], ["met5", 2642.540, 962.880],
  ["met5", 2.000, 935.680], ["met5", 2642.540, 935.680],
  ["met5", 2.000, 908.480], ["met5", 2642.540, 908.480],
  ["met5", 2.000, 881.280], ["met5", 2642.540, 881.280],
  ["met5", 2.000, 854.080], ["met5", 2642.540, 854.080],
  ["met5", 2.000, 826.880], ["met5", 2642.540, 826.880],
  ["met5", 2.000, 799.680], ["met5", 2642.540, 799.680],
  ["met5", 2.000, 772.480], ["met5", 2642.540, 772.480],
  ["met5", 2.000, 745.280], ["met5", 2642.540, 745.280],
  ["met5", 2.000, 718.080], ["met5", 2642.540, 718.080],
  ["met5", 2.000, 690.880], ["met5", 2642.540, 690.880],
  ["met5", 2.000, 663.680], ["met5", 2642.540, 663.680],
  ["met5", 2.000, 636.480], ["met5", 2642.540, 636.480],
  ["met5", 2.000, 609.280], ["met5", 2642.540, 609.280],
  ["met5", 2.000, 582.080], ["met5", 2642.540, 582.080],
  ["met5", 2.000, 554.880], ["met5", 2642.540, 554.880],
  ["met5", 2.000, 527.680], ["met5", 2642.540, 527.680],
  ["met5", 2.000, 500.480], ["met5", 2642.540, 500.480],
  ["met5", 2.000, 473.280], ["met5", 2642.540, 473.280],
  ["met5", 2.000, 446.080], ["met5", 2642.540, 446.080],
  ["met5", 2.000, 418.880], ["met5", 2642.540, 418.880],
  ["met5", 2.000, 391.680], ["met5", 2642.540, 391.680],
  ["met5", 2.000, 364.480], ["met5", 2642.540, 364.480],
  ["met5", 2.000, 337.280], ["met5", 2642.540, 337.280],
  ["met5", 2.000, 310.080], ["met5", 2642.540, 310.080],
  ["met5", 2.000, 282.880], ["met5", 2642.540, 282.880],
  ["met5", 2.000, 255.680], ["met5", 2642.540, 255.680],
  ["met5", 2.000, 228.480], ["met5", 2642.540, 228.480],
  ["met5", 2.000, 201.280], ["met5", 2642.540, 201.280],
  ["met5", 2.000, 174.080], ["met5", 2642.540, 174.080],
  ["met5", 2.000, 146.880], ["met5", 2642.540, 146.880],
  ["met5", 2.000, 119.680], ["met5", 2642.540, 119.680],
  ["met5", 2.000, 92.480], ["met5", 2642.540, 92.480],
  ["met5", 2.000, 65.280], ["met5", 2642.540, 65.280],
  ["met5", 2.000, 38.080], ["met5", 2642.540, 38.080],
]
sources.VSS = [
  ["met5", 2.000, 1547.680], ["met5", 2642.540, 1547.680],
  ["met5", 2.000, 1520.480], ["met5", 2642.540, 1520.480],
  ["met5", 2.000, 1493.280], ["met5", 2642.540, 1493.280],
  ["met5", 2.000, 1466.080], ["met5", 2642.540, 1466.080],
  ["met5", 2.000, 1438.880], ["met5", 2642.540, 1438.880],
  ["met5", 2.000, 1411.680], ["met5", 2642.540, 1411.680],
  ["met5", 2.000, 1384.480], ["met5", 2642.540, 1384.480],
  ["met5", 2.000, 1357.280], ["met5", 2642.540, 1357.280],
  ["met5", 2.000, 1330.080], ["met5", 2642.540, 1330.080],
  ["met5", 2.000, 1302.880], ["met5", 2642.540, 1302.880],
  ["met5", 2.000, 1275.680], ["met5", 2642.540, 1275.680],
  ["met5", 2.000, 1248.480], ["met5", 2642.540, 1248.480],
  ["met5", 2.000, 1221.280], ["met5", 2642.540, 1221.280],
  ["met5", 2.000, 1194.080], ["met5", 2642.540, 1194.080],
  ["met5", 2.000, 1166.880], ["met5", 2642.540, 1166.880],
  ["met5", 2.000, 1139.680], ["met5", 2642.540, 1139.680],
  ["met5", 2.000, 1112.480], ["met5", 2642.540, 1112.480],
  ["met5", 2.000, 1085.280], ["met5", 2642.540, 1085.280],
  ["met5", 2.000, 1058.080], ["met5", 2642.540, 1058.080],
  ["met5", 2.000, 1030.880], ["met5", 2642.540, 1030.880],
  ["met5", 2.000, 1003.680], ["met5", 2642.540, 1003.680],
  ["met5", 2.000, 976.480], ["met5", 2642.540, 976.480],
  ["met5", 2.000, 949.280], ["met5", 2642.540, 949.280],
  ["met5", 2.000, 922.080], ["met5", 2642.540, 922.080],
  ["met5", 2.000, 894.880], ["met5", 2642.540, 894.880],
  ["met5", 2.000, 867.680], ["met5", 2642.540, 867.680],
  ["met5", 2.000, 840.480], ["met5", 2642.540, 840.480],
  ["met5", 2.000, 813.280], ["met5", 2642.540, 813.280],
  ["met5", 2.000, 786.080], ["met5", 2642.540, 786.080],
  ["met5", 2.000, 758.880], ["met5", 2642.540, 758.880],
  ["met5", 2.000, 731.680], ["met5", 2642.540, 731.680],
  ["met5", 2.000, 704.480], ["met5", 2642.540, 704.480],
  ["met5", 2.000, 677.280], ["met5", 2642.540, 677.280],
  ["met5", 2.000, 650.080], ["met5", 2642.540, 650.080],
  ["met5", 2.000, 622.880], ["met5", 2642.540, 622.880],
  ["met5", 2.000, 595.680], ["met5", 2642.540, 595.680],
  ["met5", 2.000, 568.480], ["met5", 2642.540, 568.480],
  ["met5", 2.000, 541.280], ["met5", 2642.540, 541.280],
  ["met5", 2.000, 514.080], ["met5", 2642.540, 514.080],
  ["met5", 2.000, 486.880], ["met5", 2642.540, 486.880],
  ["met5", 2.000, 459.680], ["met5", 2642.540, 459.680],
  ["met5", 2.000, 432.480], ["met5", 2642.540, 432.480],
  ["met5", 2.000, 405.280], ["met5", 2642.540, 405.280],
  ["met5", 2.000, 378.080], ["met5", 2642.540, 378.080],
  ["met5", 2.000, 350.880], ["met5", 2642.540, 350.880],
  ["met5", 2.000, 323.680], ["met5", 2642.540, 323.680],
  ["met5", 2.000, 296.480], ["met5", 2642.540, 296.480],
  ["met5", 2.000, 269.280], ["met5", 2642.540, 269.280],
  ["met5", 2.000, 242.080], ["met5", 2642.540, 242.080],
  ["met5", 2.000, 214.880], ["met5", 2642.540, 214.880],
  ["met5", 2.000, 187.680], ["met5", 2642.540, 187.680],
  ["met5", 2.000, 160.480], ["met5", 2642.540, 160.480],
  ["met5", 2.000, 133.280], ["met5", 2642.540, 133.280],
  ["met5", 2.000, 106.080], ["met5", 2642.540, 106.080],
  ["met5", 2.000, 78.880], ["met5", 2642.540, 78.880],
  ["met5", 2.000, 51.680], ["met5", 2642.540, 51.680],
  ["met5", 2.000, 24.480], ["met5", 2642.540, 24.480],
]
