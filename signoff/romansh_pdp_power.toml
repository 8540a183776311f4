# romansh_pdp_power.toml : supply feed points, written by make from the power grid stage

[power]
sources.VDD = [
  ["met5", 2.000, 1561.280], ["met5", 2635.180, 1561.280],
  ["met5", 2.000, 1534.080], ["met5", 2635.180, 1534.080],
  ["met5", 2.000, 1506.880], ["met5", 2635.180, 1506.880],
  ["met5", 2.000, 1479.680], ["met5", 2635.180, 1479.680],
  ["met5", 2.000, 1452.480], ["met5", 2635.180, 1452.480],
  ["met5", 2.000, 1425.280], ["met5", 2635.180, 1425.280],
  ["met5", 2.000, 1398.080], ["met5", 2635.180, 1398.080],
  ["met5", 2.000, 1370.880], ["met5", 2635.180, 1370.880],
  ["met5", 2.000, 1343.680], ["met5", 2635.180, 1343.680],
  ["met5", 2.000, 1316.480], ["met5", 2635.180, 1316.480],
  ["met5", 2.000, 1289.280], ["met5", 2635.180, 1289.280],
  ["met5", 2.000, 1262.080], ["met5", 2635.180, 1262.080],
  ["met5", 2.000, 1234.880], ["met5", 2635.180, 1234.880],
  ["met5", 2.000, 1207.680], ["met5", 2635.180, 1207.680],
  ["met5", 2.000, 1180.480], ["met5", 2635.180, 1180.480],
  ["met5", 2.000, 1153.280], ["met5", 2635.180, 1153.280],
  ["met5", 2.000, 1126.080], ["met5", 2635.180, 1126.080],
  ["met5", 2.000, 1098.880], ["met5", 2635.180, 1098.880],
  ["met5", 2.000, 1071.680], ["met5", 2635.180, 1071.680],
  ["met5", 2.000, 1044.480], ["met5", 2635.180, 1044.480],
  ["met5", 2.000, 1017.280], ["met5", 2635.180, 1017.280],
  ["met5", 2.000, 990.080], ["met5", 2635.180, 990.080],
  ["met5", 2.000, 962.880], ["met5", 2635.180, 962.880],
  ["met5", 2.000, 935.680], ["met5", 2635.180, 935.680],
  ["met5", 2.000, 908.480], ["met5", 2635.180, 908.480],
  ["met5", 2.000, 881.280], ["met5", 2635.180, 881.280],
  ["met5", 2.000, 854.080], ["met5", 2635.180, 854.080],
  ["met5", 2.000, 826.880], ["met5", 2635.180, 826.880],
  ["met5", 2.000, 799.680], ["met5", 2635.180, 799.680],
  ["met5", 2.000, 772.480], ["met5", 2635.180, 772.480],
  ["met5", 2.000, 745.280], ["met5", 2635.180, 745.280],
  ["met5", 2.000, 718.080], ["met5", 2635.180, 718.080],
  ["met5", 2.000, 690.880], ["met5", 2635.180, 690.880],
  ["met5", 2.000, 663.680], ["met5", 2635.180, 663.680],
  ["met5", 2.000, 636.480], ["met5", 2635.180, 636.480],
  ["met5", 2.000, 609.280], ["met5", 2635.180, 609.280],
  ["met5", 2.000, 582.080], ["met5", 2635.180, 582.080],
  ["met5", 2.000, 554.880], ["met5", 2635.180, 554.880],
  ["met5", 2.000, 527.680], ["met5", 2635.180, 527.680],
  ["met5", 2.000, 500.480], ["met5", 2635.180, 500.480],
  ["met5", 2.000, 473.280], ["met5", 2635.180, 473.280],
  ["met5", 2.000, 446.080], ["met5", 2635.180, 446.080],
  ["met5", 2.000, 418.880], ["met5", 2635.180, 418.880],
  ["met5", 2.000, 391.680], ["met5", 2635.180, 391.680],
  ["met5", 2.000, 364.480], ["met5", 2635.180, 364.480],
  ["met5", 2.000, 337.280], ["met5", 2635.180, 337.280],
  ["met5", 2.000, 310.080], ["met5", 2635.180, 310.080],
  ["met5", 2.000, 282.880], ["met5", 2635.180, 282.880],
  ["met5", 2.000, 255.680], ["met5", 2635.180, 255.680],
  ["met5", 2.000, 228.480], ["met5", 2635.180, 228.480],
  ["met5", 2.000, 201.280], ["met5", 2635.180, 201.280],
  ["met5", 2.000, 174.080], ["met5", 2635.180, 174.080],
  ["met5", 2.000, 146.880], ["met5", 2635.180, 146.880],
  ["met5", 2.000, 119.680], ["met5", 2635.180, 119.680],
  ["met5", 2.000, 92.480], ["met5", 2635.180, 92.480],
  ["met5", 2.000, 65.280], ["met5", 2635.180, 65.280],
  ["met5", 2.000, 38.080], ["met5", 2635.180, 38.080],
]
sources.VSS = [
  ["met5", 2.000, 1547.680], ["met5", 2635.180, 1547.680],
  ["met5", 2.000, 1520.480], ["met5", 2635.180, 1520.480],
  ["met5", 2.000, 1493.280], ["met5", 2635.180, 1493.280],
  ["met5", 2.000, 1466.080], ["met5", 2635.180, 1466.080],
  ["met5", 2.000, 1438.880], ["met5", 2635.180, 1438.880],
  ["met5", 2.000, 1411.680], ["met5", 2635.180, 1411.680],
  ["met5", 2.000, 1384.480], ["met5", 2635.180, 1384.480],
  ["met5", 2.000, 1357.280], ["met5", 2635.180, 1357.280],
  ["met5", 2.000, 1330.080], ["met5", 2635.180, 1330.080],
  ["met5", 2.000, 1302.880], ["met5", 2635.180, 1302.880],
  ["met5", 2.000, 1275.680], ["met5", 2635.180, 1275.680],
  ["met5", 2.000, 1248.480], ["met5", 2635.180, 1248.480],
  ["met5", 2.000, 1221.280], ["met5", 2635.180, 1221.280],
  ["met5", 2.000, 1194.080], ["met5", 2635.180, 1194.080],
  ["met5", 2.000, 1166.880], ["met5", 2635.180, 1166.880],
  ["met5", 2.000, 1139.680], ["met5", 2635.180, 1139.680],
  ["met5", 2.000, 1112.480], ["met5", 2635.180, 1112.480],
  ["met5", 2.000, 1085.280], ["met5", 2635.180, 1085.280],
  ["met5", 2.000, 1058.080], ["met5", 2635.180, 1058.080],
  ["met5", 2.000, 1030.880], ["met5", 2635.180, 1030.880],
  ["met5", 2.000, 1003.680], ["met5", 2635.180, 1003.680],
  ["met5", 2.000, 976.480], ["met5", 2635.180, 976.480],
  ["met5", 2.000, 949.280], ["met5", 2635.180, 949.280],
  ["met5", 2.000, 922.080], ["met5", 2635.180, 922.080],
  ["met5", 2.000, 894.880], ["met5", 2635.180, 894.880],
  ["met5", 2.000, 867.680], ["met5", 2635.180, 867.680],
  ["met5", 2.000, 840.480], ["met5", 2635.180, 840.480],
  ["met5", 2.000, 813.280], ["met5", 2635.180, 813.280],
  ["met5", 2.000, 786.080], ["met5", 2635.180, 786.080],
  ["met5", 2.000, 758.880], ["met5", 2635.180, 758.880],
  ["met5", 2.000, 731.680], ["met5", 2635.180, 731.680],
  ["met5", 2.000, 704.480], ["met5", 2635.180, 704.480],
  ["met5", 2.000, 677.280], ["met5", 2635.180, 677.280],
  ["met5", 2.000, 650.080], ["met5", 2635.180, 650.080],
  ["met5", 2.000, 622.880], ["met5", 2635.180, 622.880],
  ["met5", 2.000, 595.680], ["met5", 2635.180, 595.680],
  ["met5", 2.000, 568.480], ["met5", 2635.180, 568.480],
  ["met5", 2.000, 541.280], ["met5", 2635.180, 541.280],
  ["met5", 2.000, 514.080], ["met5", 2635.180, 514.080],
  ["met5", 2.000, 486.880], ["met5", 2635.180, 486.880],
  ["met5", 2.000, 459.680], ["met5", 2635.180, 459.680],
  ["met5", 2.000, 432.480], ["met5", 2635.180, 432.480],
  ["met5", 2.000, 405.280], ["met5", 2635.180, 405.280],
  ["met5", 2.000, 378.080], ["met5", 2635.180, 378.080],
  ["met5", 2.000, 350.880], ["met5", 2635.180, 350.880],
  ["met5", 2.000, 323.680], ["met5", 2635.180, 323.680],
  ["met5", 2.000, 296.480], ["met5", 2635.180, 296.480],
  ["met5", 2.000, 269.280], ["met5", 2635.180, 269.280],
  ["met5", 2.000, 242.080], ["met5", 2635.180, 242.080],
  ["met5", 2.000, 214.880], ["met5", 2635.180, 214.880],
  ["met5", 2.000, 187.680], ["met5", 2635.180, 187.680],
  ["met5", 2.000, 160.480], ["met5", 2635.180, 160.480],
  ["met5", 2.000, 133.280], ["met5", 2635.180, 133.280],
  ["met5", 2.000, 106.080], ["met5", 2635.180, 106.080],
  ["met5", 2.000, 78.880], ["met5", 2635.180, 78.880],
  ["met5", 2.000, 51.680], ["met5", 2635.180, 51.680],
  ["met5", 2.000, 24.480], ["met5", 2635.180, 24.480],
]
