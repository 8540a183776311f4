# romansh_pdp_power.toml : supply feed points, written by make from the power grid stage

[power]
sources.VDD = [
  ["met5", 2.000, 1561.280], ["met5", 2642.080, 1561.280],
  ["met5", 2.000, 1534.080], ["met5", 2642.080, 1534.080],
  ["met5", 2.000, 1506.880], ["met5", 2642.080, 1506.880],
  ["met5", 2.000, 1479.680], ["met5", 2642.080, 1479.680],
  ["met5", 2.000, 1452.480], ["met5", 2642.080, 1452.480],
  ["met5", 2.000, 1425.280], ["met5", 2642.080, 1425.280],
  ["met5", 2.000, 1398.080], ["met5", 2642.080, 1398.080],
  ["met5", 2.000, 1370.880], ["met5", 2642.080, 1370.880],
  ["met5", 2.000, 1343.680], ["met5", 2642.080, 1343.680],
  ["met5", 2.000, 1316.480], ["met5", 2642.080, 1316.480],
  ["met5", 2.000, 1289.280], ["met5", 2642.080, 1289.280],
  ["met5", 2.000, 1262.080], ["met5", 2642.080, 1262.080],
  ["met5", 2.000, 1234.880], ["met5", 2642.080, 1234.880],
  ["met5", 2.000, 1207.680], ["met5", 2642.080, 1207.680],
  ["met5", 2.000, 1180.480], ["met5", 2642.080, 1180.480],
  ["met5", 2.000, 1153.280], ["met5", 2642.080, 1153.280],
  ["met5", 2.000, 1126.080], ["met5", 2642.080, 1126.080],
  ["met5", 2.000, 1098.880], ["met5", 2642.080, 1098.880],
  ["met5", 2.000, 1071.680], ["met5", 2642.080, 1071.680],
  ["met5", 2.000, 1044.480], ["met5", 2642.080, 1044.480],
  ["met5", 2.000, 1017.280], ["met5", 2642.080, 1017.280],
  ["met5", 2.000, 990.080], ["met5", 2642.080, 990.080],
  ["met5", 2.000, 962.880], ["met5", 2642.080, 962.880],
  ["met5", 2.000, 935.680], ["met5", 2642.080, 935.680],
  ["met5", 2.000, 908.480], ["met5", 2642.080, 908.480],
  ["met5", 2.000, 881.280], ["met5", 2642.080, 881.280],
  ["met5", 2.000, 854.080], ["met5", 2642.080, 854.080],
  ["met5", 2.000, 826.880], ["met5", 2642.080, 826.880],
  ["met5", 2.000, 799.680], ["met5", 2642.080, 799.680],
  ["met5", 2.000, 772.480], ["met5", 2642.080, 772.480],
  ["met5", 2.000, 745.280], ["met5", 2642.080, 745.280],
  ["met5", 2.000, 718.080], ["met5", 2642.080, 718.080],
  ["met5", 2.000, 690.880], ["met5", 2642.080, 690.880],
  ["met5", 2.000, 663.680], ["met5", 2642.080, 663.680],
  ["met5", 2.000, 636.480], ["met5", 2642.080, 636.480],
  ["met5", 2.000, 609.280], ["met5", 2642.080, 609.280],
  ["met5", 2.000, 582.080], ["met5", 2642.080, 582.080],
  ["met5", 2.000, 554.880], ["met5", 2642.080, 554.880],
  ["met5", 2.000, 527.680], ["met5", 2642.080, 527.680],
  ["met5", 2.000, 500.480], ["met5", 2642.080, 500.480],
  ["met5", 2.000, 473.280], ["met5", 2642.080, 473.280],
  ["met5", 2.000, 446.080], ["met5", 2642.080, 446.080],
  ["met5", 2.000, 418.880], ["met5", 2642.080, 418.880],
  ["met5", 2.000, 391.680], ["met5", 2642.080, 391.680],
  ["met5", 2.000, 364.480], ["met5", 2642.080, 364.480],
  ["met5", 2.000, 337.280], ["met5", 2642.080, 337.280],
  ["met5", 2.000, 310.080], ["met5", 2642.080, 310.080],
  ["met5", 2.000, 282.880], ["met5", 2642.080, 282.880],
  ["met5", 2.000, 255.680], ["met5", 2642.080, 255.680],
  ["met5", 2.000, 228.480], ["met5", 2642.080, 228.480],
  ["met5", 2.000, 201.280], ["met5", 2642.080, 201.280],
  ["met5", 2.000, 174.080], ["met5", 2642.080, 174.080],
  ["met5", 2.000, 146.880], ["met5", 2642.080, 146.880],
  ["met5", 2.000, 119.680], ["met5", 2642.080, 119.680],
  ["met5", 2.000, 92.480], ["met5", 2642.080, 92.480],
  ["met5", 2.000, 65.280], ["met5", 2642.080, 65.280],
  ["met5", 2.000, 38.080], ["met5", 2642.080, 38.080],
]
sources.VSS = [
  ["met5", 2.000, 1547.680], ["met5", 2642.080, 1547.680],
  ["met5", 2.000, 1520.480], ["met5", 2642.080, 1520.480],
  ["met5", 2.000, 1493.280], ["met5", 2642.080, 1493.280],
  ["met5", 2.000, 1466.080], ["met5", 2642.080, 1466.080],
  ["met5", 2.000, 1438.880], ["met5", 2642.080, 1438.880],
  ["met5", 2.000, 1411.680], ["met5", 2642.080, 1411.680],
  ["met5", 2.000, 1384.480], ["met5", 2642.080, 1384.480],
  ["met5", 2.000, 1357.280], ["met5", 2642.080, 1357.280],
  ["met5", 2.000, 1330.080], ["met5", 2642.080, 1330.080],
  ["met5", 2.000, 1302.880], ["met5", 2642.080, 1302.880],
  ["met5", 2.000, 1275.680], ["met5", 2642.080, 1275.680],
  ["met5", 2.000, 1248.480], ["met5", 2642.080, 1248.480],
  ["met5", 2.000, 1221.280], ["met5", 2642.080, 1221.280],
  ["met5", 2.000, 1194.080], ["met5", 2642.080, 1194.080],
  ["met5", 2.000, 1166.880], ["met5", 2642.080, 1166.880],
  ["met5", 2.000, 1139.680], ["met5", 2642.080, 1139.680],
  ["met5", 2.000, 1112.480], ["met5", 2642.080, 1112.480],
  ["met5", 2.000, 1085.280], ["met5", 2642.080, 1085.280],
  ["met5", 2.000, 1058.080], ["met5", 2642.080, 1058.080],
  ["met5", 2.000, 1030.880], ["met5", 2642.080, 1030.880],
  ["met5", 2.000, 1003.680], ["met5", 2642.080, 1003.680],
  ["met5", 2.000, 976.480], ["met5", 2642.080, 976.480],
  ["met5", 2.000, 949.280], ["met5", 2642.080, 949.280],
  ["met5", 2.000, 922.080], ["met5", 2642.080, 922.080],
  ["met5", 2.000, 894.880], ["met5", 2642.080, 894.880],
  ["met5", 2.000, 867.680], ["met5", 2642.080, 867.680],
  ["met5", 2.000, 840.480], ["met5", 2642.080, 840.480],
  ["met5", 2.000, 813.280], ["met5", 2642.080, 813.280],
  ["met5", 2.000, 786.080], ["met5", 2642.080, 786.080],
  ["met5", 2.000, 758.880], ["met5", 2642.080, 758.880],
  ["met5", 2.000, 731.680], ["met5", 2642.080, 731.680],
  ["met5", 2.000, 704.480], ["met5", 2642.080, 704.480],
  ["met5", 2.000, 677.280], ["met5", 2642.080, 677.280],
  ["met5", 2.000, 650.080], ["met5", 2642.080, 650.080],
  ["met5", 2.000, 622.880], ["met5", 2642.080, 622.880],
  ["met5", 2.000, 595.680], ["met5", 2642.080, 595.680],
  ["met5", 2.000, 568.480], ["met5", 2642.080, 568.480],
  ["met5", 2.000, 541.280], ["met5", 2642.080, 541.280],
  ["met5", 2.000, 514.080], ["met5", 2642.080, 514.080],
  ["met5", 2.000, 486.880], ["met5", 2642.080, 486.880],
  ["met5", 2.000, 459.680], ["met5", 2642.080, 459.680],
  ["met5", 2.000, 432.480], ["met5", 2642.080, 432.480],
  ["met5", 2.000, 405.280], ["met5", 2642.080, 405.280],
  ["met5", 2.000, 378.080], ["met5", 2642.080, 378.080],
  ["met5", 2.000, 350.880], ["met5", 2642.080, 350.880],
  ["met5", 2.000, 323.680], ["met5", 2642.080, 323.680],
  ["met5", 2.000, 296.480], ["met5", 2642.080, 296.480],
  ["met5", 2.000, 269.280], ["met5", 2642.080, 269.280],
  ["met5", 2.000, 242.080], ["met5", 2642.080, 242.080],
  ["met5", 2.000, 214.880], ["met5", 2642.080, 214.880],
  ["met5", 2.000, 187.680], ["met5", 2642.080, 187.680],
  ["met5", 2.000, 160.480], ["met5", 2642.080, 160.480],
  ["met5", 2.000, 133.280], ["met5", 2642.080, 133.280],
  ["met5", 2.000, 106.080], ["met5", 2642.080, 106.080],
  ["met5", 2.000, 78.880], ["met5", 2642.080, 78.880],
  ["met5", 2.000, 51.680], ["met5", 2642.080, 51.680],
  ["met5", 2.000, 24.480], ["met5", 2642.080, 24.480],
]
