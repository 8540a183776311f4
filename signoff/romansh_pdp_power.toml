# romansh_pdp_power.toml : supply feed points, written by make from the power grid stage

[power]
sources.VDD = [
  ["met5", 2.000, 1561.280], ["met5", 2662.320, 1561.280],
  ["met5", 2.000, 1534.080], ["met5", 2662.320, 1534.080],
  ["met5", 2.000, 1506.880], ["met5", 2662.320, 1506.880],
  ["met5", 2.000, 1479.680], ["met5", 2662.320, 1479.680],
  ["met5", 2.000, 1452.480], ["met5", 2662.320, 1452.480],
  ["met5", 2.000, 1425.280], ["met5", 2662.320, 1425.280],
  ["met5", 2.000, 1398.080], ["met5", 2662.320, 1398.080],
  ["met5", 2.000, 1370.880], ["met5", 2662.320, 1370.880],
  ["met5", 2.000, 1343.680], ["met5", 2662.320, 1343.680],
  ["met5", 2.000, 1316.480], ["met5", 2662.320, 1316.480],
  ["met5", 2.000, 1289.280], ["met5", 2662.320, 1289.280],
  ["met5", 2.000, 1262.080], ["met5", 2662.320, 1262.080],
  ["met5", 2.000, 1234.880], ["met5", 2662.320, 1234.880],
  ["met5", 2.000, 1207.680], ["met5", 2662.320, 1207.680],
  ["met5", 2.000, 1180.480], ["met5", 2662.320, 1180.480],
  ["met5", 2.000, 1153.280], ["met5", 2662.320, 1153.280],
  ["met5", 2.000, 1126.080], ["met5", 2662.320, 1126.080],
  ["met5", 2.000, 1098.880], ["met5", 2662.320, 1098.880],
  ["met5", 2.000, 1071.680], ["met5", 2662.320, 1071.680],
  ["met5", 2.000, 1044.480], ["met5", 2662.320, 1044.480],
  ["met5", 2.000, 1017.280], ["met5", 2662.320, 1017.280],
  ["met5", 2.000, 990.080], ["met5", 2662.320, 990.080],
  ["met5", 2.000, 962.880], ["met5", 2662.320, 962.880],
  ["met5", 2.000, 935.680], ["met5", 2662.320, 935.680],
  ["met5", 2.000, 908.480], ["met5", 2662.320, 908.480],
  ["met5", 2.000, 881.280], ["met5", 2662.320, 881.280],
  ["met5", 2.000, 854.080], ["met5", 2662.320, 854.080],
  ["met5", 2.000, 826.880], ["met5", 2662.320, 826.880],
  ["met5", 2.000, 799.680], ["met5", 2662.320, 799.680],
  ["met5", 2.000, 772.480], ["met5", 2662.320, 772.480],
  ["met5", 2.000, 745.280], ["met5", 2662.320, 745.280],
  ["met5", 2.000, 718.080], ["met5", 2662.320, 718.080],
  ["met5", 2.000, 690.880], ["met5", 2662.320, 690.880],
  ["met5", 2.000, 663.680], ["met5", 2662.320, 663.680],
  ["met5", 2.000, 636.480], ["met5", 2662.320, 636.480],
  ["met5", 2.000, 609.280], ["met5", 2662.320, 609.280],
  ["met5", 2.000, 582.080], ["met5", 2662.320, 582.080],
  ["met5", 2.000, 554.880], ["met5", 2662.320, 554.880],
  ["met5", 2.000, 527.680], ["met5", 2662.320, 527.680],
  ["met5", 2.000, 500.480], ["met5", 2662.320, 500.480],
  ["met5", 2.000, 473.280], ["met5", 2662.320, 473.280],
  ["met5", 2.000, 446.080], ["met5", 2662.320, 446.080],
  ["met5", 2.000, 418.880], ["met5", 2662.320, 418.880],
  ["met5", 2.000, 391.680], ["met5", 2662.320, 391.680],
  ["met5", 2.000, 364.480], ["met5", 2662.320, 364.480],
  ["met5", 2.000, 337.280], ["met5", 2662.320, 337.280],
  ["met5", 2.000, 310.080], ["met5", 2662.320, 310.080],
  ["met5", 2.000, 282.880], ["met5", 2662.320, 282.880],
  ["met5", 2.000, 255.680], ["met5", 2662.320, 255.680],
  ["met5", 2.000, 228.480], ["met5", 2662.320, 228.480],
  ["met5", 2.000, 201.280], ["met5", 2662.320, 201.280],
  ["met5", 2.000, 174.080], ["met5", 2662.320, 174.080],
  ["met5", 2.000, 146.880], ["met5", 2662.320, 146.880],
  ["met5", 2.000, 119.680], ["met5", 2662.320, 119.680],
  ["met5", 2.000, 92.480], ["met5", 2662.320, 92.480],
  ["met5", 2.000, 65.280], ["met5", 2662.320, 65.280],
  ["met5", 2.000, 38.080], ["met5", 2662.320, 38.080],
]
sources.VSS = [
  ["met5", 2.000, 1574.880], ["met5", 2662.320, 1574.880],
  ["met5", 2.000, 1547.680], ["met5", 2662.320, 1547.680],
  ["met5", 2.000, 1520.480], ["met5", 2662.320, 1520.480],
  ["met5", 2.000, 1493.280], ["met5", 2662.320, 1493.280],
  ["met5", 2.000, 1466.080], ["met5", 2662.320, 1466.080],
  ["met5", 2.000, 1438.880], ["met5", 2662.320, 1438.880],
  ["met5", 2.000, 1411.680], ["met5", 2662.320, 1411.680],
  ["met5", 2.000, 1384.480], ["met5", 2662.320, 1384.480],
  ["met5", 2.000, 1357.280], ["met5", 2662.320, 1357.280],
  ["met5", 2.000, 1330.080], ["met5", 2662.320, 1330.080],
  ["met5", 2.000, 1302.880], ["met5", 2662.320, 1302.880],
  ["met5", 2.000, 1275.680], ["met5", 2662.320, 1275.680],
  ["met5", 2.000, 1248.480], ["met5", 2662.320, 1248.480],
  ["met5", 2.000, 1221.280], ["met5", 2662.320, 1221.280],
  ["met5", 2.000, 1194.080], ["met5", 2662.320, 1194.080],
  ["met5", 2.000, 1166.880], ["met5", 2662.320, 1166.880],
  ["met5", 2.000, 1139.680], ["met5", 2662.320, 1139.680],
  ["met5", 2.000, 1112.480], ["met5", 2662.320, 1112.480],
  ["met5", 2.000, 1085.280], ["met5", 2662.320, 1085.280],
  ["met5", 2.000, 1058.080], ["met5", 2662.320, 1058.080],
  ["met5", 2.000, 1030.880], ["met5", 2662.320, 1030.880],
  ["met5", 2.000, 1003.680], ["met5", 2662.320, 1003.680],
  ["met5", 2.000, 976.480], ["met5", 2662.320, 976.480],
  ["met5", 2.000, 949.280], ["met5", 2662.320, 949.280],
  ["met5", 2.000, 922.080], ["met5", 2662.320, 922.080],
  ["met5", 2.000, 894.880], ["met5", 2662.320, 894.880],
  ["met5", 2.000, 867.680], ["met5", 2662.320, 867.680],
  ["met5", 2.000, 840.480], ["met5", 2662.320, 840.480],
  ["met5", 2.000, 813.280], ["met5", 2662.320, 813.280],
  ["met5", 2.000, 786.080], ["met5", 2662.320, 786.080],
  ["met5", 2.000, 758.880], ["met5", 2662.320, 758.880],
  ["met5", 2.000, 731.680], ["met5", 2662.320, 731.680],
  ["met5", 2.000, 704.480], ["met5", 2662.320, 704.480],
  ["met5", 2.000, 677.280], ["met5", 2662.320, 677.280],
  ["met5", 2.000, 650.080], ["met5", 2662.320, 650.080],
  ["met5", 2.000, 622.880], ["met5", 2662.320, 622.880],
  ["met5", 2.000, 595.680], ["met5", 2662.320, 595.680],
  ["met5", 2.000, 568.480], ["met5", 2662.320, 568.480],
  ["met5", 2.000, 541.280], ["met5", 2662.320, 541.280],
  ["met5", 2.000, 514.080], ["met5", 2662.320, 514.080],
  ["met5", 2.000, 486.880], ["met5", 2662.320, 486.880],
  ["met5", 2.000, 459.680], ["met5", 2662.320, 459.680],
  ["met5", 2.000, 432.480], ["met5", 2662.320, 432.480],
  ["met5", 2.000, 405.280], ["met5", 2662.320, 405.280],
  ["met5", 2.000, 378.080], ["met5", 2662.320, 378.080],
  ["met5", 2.000, 350.880], ["met5", 2662.320, 350.880],
  ["met5", 2.000, 323.680], ["met5", 2662.320, 323.680],
  ["met5", 2.000, 296.480], ["met5", 2662.320, 296.480],
  ["met5", 2.000, 269.280], ["met5", 2662.320, 269.280],
  ["met5", 2.000, 242.080], ["met5", 2662.320, 242.080],
  ["met5", 2.000, 214.880], ["met5", 2662.320, 214.880],
  ["met5", 2.000, 187.680], ["met5", 2662.320, 187.680],
  ["met5", 2.000, 160.480], ["met5", 2662.320, 160.480],
  ["met5", 2.000, 133.280], ["met5", 2662.320, 133.280],
  ["met5", 2.000, 106.080], ["met5", 2662.320, 106.080],
  ["met5", 2.000, 78.880], ["met5", 2662.320, 78.880],
  ["met5", 2.000, 51.680], ["met5", 2662.320, 51.680],
  ["met5", 2.000, 24.480], ["met5", 2662.320, 24.480],
]
