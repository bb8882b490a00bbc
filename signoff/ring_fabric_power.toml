# Bump feed points of ring_fabric, written by flow/top_pdn.tcl.
# 198 bumps of 16.0 um on a 25.0 um pitch, rows 50.0 um apart.

[power]
sources.VDD = [
    ["M9", 21.000, 9.645],
    ["M9", 21.000, 13.645],
    ["M9", 21.000, 17.645],
    ["M9", 21.000, 21.645],
    ["M9", 69.000, 9.645],
    ["M9", 69.000, 13.645],
    ["M9", 69.000, 17.645],
    ["M9", 69.000, 21.645],
    ["M9", 117.000, 9.645],
    ["M9", 117.000, 13.645],
    ["M9", 117.000, 17.645],
    ["M9", 117.000, 21.645],
    ["M9", 165.000, 9.645],
    ["M9", 165.000, 13.645],
    ["M9", 165.000, 17.645],
    ["M9", 165.000, 21.645],
    ["M9", 213.000, 9.645],
    ["M9", 213.000, 13.645],
    ["M9", 213.000, 17.645],
    ["M9", 213.000, 21.645],
    ["M9", 261.000, 9.645],
    ["M9", 261.000, 13.645],
    ["M9", 261.000, 17.645],
    ["M9", 261.000, 21.645],
    ["M9", 321.000, 9.645],
    ["M9", 321.000, 13.645],
    ["M9", 321.000, 17.645],
    ["M9", 321.000, 21.645],
    ["M9", 369.000, 9.645],
    ["M9", 369.000, 13.645],
    ["M9", 369.000, 17.645],
    ["M9", 369.000, 21.645],
    ["M9", 417.000, 9.645],
    ["M9", 417.000, 13.645],
    ["M9", 417.000, 17.645],
    ["M9", 417.000, 21.645],
    ["M9", 465.000, 9.645],
    ["M9", 465.000, 13.645],
    ["M9", 465.000, 17.645],
    ["M9", 465.000, 21.645],
    ["M9", 513.000, 9.645],
    ["M9", 513.000, 13.645],
    ["M9", 513.000, 17.645],
    ["M9", 513.000, 21.645],
    ["M9", 561.000, 9.645],
    ["M9", 561.000, 13.645],
    ["M9", 561.000, 17.645],
    ["M9", 561.000, 21.645],
    ["M9", 621.000, 9.645],
    ["M9", 621.000, 13.645],
    ["M9", 621.000, 17.645],
    ["M9", 621.000, 21.645],
    ["M9", 669.000, 9.645],
    ["M9", 669.000, 13.645],
    ["M9", 669.000, 17.645],
    ["M9", 669.000, 21.645],
    ["M9", 717.000, 9.645],
    ["M9", 717.000, 13.645],
    ["M9", 717.000, 17.645],
    ["M9", 717.000, 21.645],
    ["M9", 765.000, 9.645],
    ["M9", 765.000, 13.645],
    ["M9", 765.000, 17.645],
    ["M9", 765.000, 21.645],
    ["M9", 813.000, 9.645],
    ["M9", 813.000, 13.645],
    ["M9", 813.000, 17.645],
    ["M9", 813.000, 21.645],
    ["M9", 45.000, 55.645],
    ["M9", 45.000, 59.645],
    ["M9", 45.000, 63.645],
    ["M9", 45.000, 67.645],
    ["M9", 45.000, 71.645],
    ["M9", 93.000, 55.645],
    ["M9", 93.000, 59.645],
    ["M9", 93.000, 63.645],
    ["M9", 93.000, 67.645],
    ["M9", 93.000, 71.645],
    ["M9", 141.000, 55.645],
    ["M9", 141.000, 59.645],
    ["M9", 141.000, 63.645],
    ["M9", 141.000, 67.645],
    ["M9", 141.000, 71.645],
    ["M9", 189.000, 55.645],
    ["M9", 189.000, 59.645],
    ["M9", 189.000, 63.645],
    ["M9", 189.000, 67.645],
    ["M9", 189.000, 71.645],
    ["M9", 237.000, 55.645],
    ["M9", 237.000, 59.645],
    ["M9", 237.000, 63.645],
    ["M9", 237.000, 67.645],
    ["M9", 237.000, 71.645],
    ["M9", 297.000, 55.645],
    ["M9", 297.000, 59.645],
    ["M9", 297.000, 63.645],
    ["M9", 297.000, 67.645],
    ["M9", 297.000, 71.645],
    ["M9", 345.000, 55.645],
    ["M9", 345.000, 59.645],
    ["M9", 345.000, 63.645],
    ["M9", 345.000, 67.645],
    ["M9", 345.000, 71.645],
    ["M9", 393.000, 55.645],
    ["M9", 393.000, 59.645],
    ["M9", 393.000, 63.645],
    ["M9", 393.000, 67.645],
    ["M9", 393.000, 71.645],
    ["M9", 441.000, 55.645],
    ["M9", 441.000, 59.645],
    ["M9", 441.000, 63.645],
    ["M9", 441.000, 67.645],
    ["M9", 441.000, 71.645],
    ["M9", 489.000, 55.645],
    ["M9", 489.000, 59.645],
    ["M9", 489.000, 63.645],
    ["M9", 489.000, 67.645],
    ["M9", 489.000, 71.645],
    ["M9", 537.000, 55.645],
    ["M9", 537.000, 59.645],
    ["M9", 537.000, 63.645],
    ["M9", 537.000, 67.645],
    ["M9", 537.000, 71.645],
    ["M9", 597.000, 55.645],
    ["M9", 597.000, 59.645],
    ["M9", 597.000, 63.645],
    ["M9", 597.000, 67.645],
    ["M9", 597.000, 71.645],
    ["M9", 645.000, 55.645],
    ["M9", 645.000, 59.645],
    ["M9", 645.000, 63.645],
    ["M9", 645.000, 67.645],
    ["M9", 645.000, 71.645],
    ["M9", 693.000, 55.645],
    ["M9", 693.000, 59.645],
    ["M9", 693.000, 63.645],
    ["M9", 693.000, 67.645],
    ["M9", 693.000, 71.645],
    ["M9", 741.000, 55.645],
    ["M9", 741.000, 59.645],
    ["M9", 741.000, 63.645],
    ["M9", 741.000, 67.645],
    ["M9", 741.000, 71.645],
    ["M9", 789.000, 55.645],
    ["M9", 789.000, 59.645],
    ["M9", 789.000, 63.645],
    ["M9", 789.000, 67.645],
    ["M9", 789.000, 71.645],
    ["M9", 21.000, 105.645],
    ["M9", 21.000, 109.645],
    ["M9", 21.000, 113.645],
    ["M9", 21.000, 117.645],
    ["M9", 21.000, 121.645],
    ["M9", 69.000, 105.645],
    ["M9", 69.000, 109.645],
    ["M9", 69.000, 113.645],
    ["M9", 69.000, 117.645],
    ["M9", 69.000, 121.645],
    ["M9", 117.000, 105.645],
    ["M9", 117.000, 109.645],
    ["M9", 117.000, 113.645],
    ["M9", 117.000, 117.645],
    ["M9", 117.000, 121.645],
    ["M9", 165.000, 105.645],
    ["M9", 165.000, 109.645],
    ["M9", 165.000, 113.645],
    ["M9", 165.000, 117.645],
    ["M9", 165.000, 121.645],
    ["M9", 213.000, 105.645],
    ["M9", 213.000, 109.645],
    ["M9", 213.000, 113.645],
    ["M9", 213.000, 117.645],
    ["M9", 213.000, 121.645],
    ["M9", 261.000, 105.645],
    ["M9", 261.000, 109.645],
    ["M9", 261.000, 113.645],
    ["M9", 261.000, 117.645],
    ["M9", 261.000, 121.645],
    ["M9", 321.000, 105.645],
    ["M9", 321.000, 109.645],
    ["M9", 321.000, 113.645],
    ["M9", 321.000, 117.645],
    ["M9", 321.000, 121.645],
    ["M9", 369.000, 105.645],
    ["M9", 369.000, 109.645],
    ["M9", 369.000, 113.645],
    ["M9", 369.000, 117.645],
    ["M9", 369.000, 121.645],
    ["M9", 417.000, 105.645],
    ["M9", 417.000, 109.645],
    ["M9", 417.000, 113.645],
    ["M9", 417.000, 117.645],
    ["M9", 417.000, 121.645],
    ["M9", 465.000, 105.645],
    ["M9", 465.000, 109.645],
    ["M9", 465.000, 113.645],
    ["M9", 465.000, 117.645],
    ["M9", 465.000, 121.645],
    ["M9", 513.000, 105.645],
    ["M9", 513.000, 109.645],
    ["M9", 513.000, 113.645],
    ["M9", 513.000, 117.645],
    ["M9", 513.000, 121.645],
    ["M9", 561.000, 105.645],
    ["M9", 561.000, 109.645],
    ["M9", 561.000, 113.645],
    ["M9", 561.000, 117.645],
    ["M9", 561.000, 121.645],
    ["M9", 621.000, 105.645],
    ["M9", 621.000, 109.645],
    ["M9", 621.000, 113.645],
    ["M9", 621.000, 117.645],
    ["M9", 621.000, 121.645],
    ["M9", 669.000, 105.645],
    ["M9", 669.000, 109.645],
    ["M9", 669.000, 113.645],
    ["M9", 669.000, 117.645],
    ["M9", 669.000, 121.645],
    ["M9", 717.000, 105.645],
    ["M9", 717.000, 109.645],
    ["M9", 717.000, 113.645],
    ["M9", 717.000, 117.645],
    ["M9", 717.000, 121.645],
    ["M9", 765.000, 105.645],
    ["M9", 765.000, 109.645],
    ["M9", 765.000, 113.645],
    ["M9", 765.000, 117.645],
    ["M9", 765.000, 121.645],
    ["M9", 813.000, 105.645],
    ["M9", 813.000, 109.645],
    ["M9", 813.000, 113.645],
    ["M9", 813.000, 117.645],
    ["M9", 813.000, 121.645],
    ["M9", 45.000, 155.645],
    ["M9", 45.000, 159.645],
    ["M9", 45.000, 163.645],
    ["M9", 45.000, 167.645],
    ["M9", 45.000, 171.645],
    ["M9", 93.000, 155.645],
    ["M9", 93.000, 159.645],
    ["M9", 93.000, 163.645],
    ["M9", 93.000, 167.645],
    ["M9", 93.000, 171.645],
    ["M9", 141.000, 155.645],
    ["M9", 141.000, 159.645],
    ["M9", 141.000, 163.645],
    ["M9", 141.000, 167.645],
    ["M9", 141.000, 171.645],
    ["M9", 189.000, 155.645],
    ["M9", 189.000, 159.645],
    ["M9", 189.000, 163.645],
    ["M9", 189.000, 167.645],
    ["M9", 189.000, 171.645],
    ["M9", 237.000, 155.645],
    ["M9", 237.000, 159.645],
    ["M9", 237.000, 163.645],
    ["M9", 237.000, 167.645],
    ["M9", 237.000, 171.645],
    ["M9", 297.000, 155.645],
    ["M9", 297.000, 159.645],
    ["M9", 297.000, 163.645],
    ["M9", 297.000, 167.645],
    ["M9", 297.000, 171.645],
    ["M9", 345.000, 155.645],
    ["M9", 345.000, 159.645],
    ["M9", 345.000, 163.645],
    ["M9", 345.000, 167.645],
    ["M9", 345.000, 171.645],
    ["M9", 393.000, 155.645],
    ["M9", 393.000, 159.645],
    ["M9", 393.000, 163.645],
    ["M9", 393.000, 167.645],
    ["M9", 393.000, 171.645],
    ["M9", 441.000, 155.645],
    ["M9", 441.000, 159.645],
    ["M9", 441.000, 163.645],
    ["M9", 441.000, 167.645],
    ["M9", 441.000, 171.645],
    ["M9", 489.000, 155.645],
    ["M9", 489.000, 159.645],
    ["M9", 489.000, 163.645],
    ["M9", 489.000, 167.645],
    ["M9", 489.000, 171.645],
    ["M9", 537.000, 155.645],
    ["M9", 537.000, 159.645],
    ["M9", 537.000, 163.645],
    ["M9", 537.000, 167.645],
    ["M9", 537.000, 171.645],
    ["M9", 597.000, 155.645],
    ["M9", 597.000, 159.645],
    ["M9", 597.000, 163.645],
    ["M9", 597.000, 167.645],
    ["M9", 597.000, 171.645],
    ["M9", 645.000, 155.645],
    ["M9", 645.000, 159.645],
    ["M9", 645.000, 163.645],
    ["M9", 645.000, 167.645],
    ["M9", 645.000, 171.645],
    ["M9", 693.000, 155.645],
    ["M9", 693.000, 159.645],
    ["M9", 693.000, 163.645],
    ["M9", 693.000, 167.645],
    ["M9", 693.000, 171.645],
    ["M9", 741.000, 155.645],
    ["M9", 741.000, 159.645],
    ["M9", 741.000, 163.645],
    ["M9", 741.000, 167.645],
    ["M9", 741.000, 171.645],
    ["M9", 789.000, 155.645],
    ["M9", 789.000, 159.645],
    ["M9", 789.000, 163.645],
    ["M9", 789.000, 167.645],
    ["M9", 789.000, 171.645],
    ["M9", 21.000, 205.645],
    ["M9", 21.000, 209.645],
    ["M9", 21.000, 213.645],
    ["M9", 21.000, 217.645],
    ["M9", 21.000, 221.645],
    ["M9", 69.000, 205.645],
    ["M9", 69.000, 209.645],
    ["M9", 69.000, 213.645],
    ["M9", 69.000, 217.645],
    ["M9", 69.000, 221.645],
    ["M9", 117.000, 205.645],
    ["M9", 117.000, 209.645],
    ["M9", 117.000, 213.645],
    ["M9", 117.000, 217.645],
    ["M9", 117.000, 221.645],
    ["M9", 165.000, 205.645],
    ["M9", 165.000, 209.645],
    ["M9", 165.000, 213.645],
    ["M9", 165.000, 217.645],
    ["M9", 165.000, 221.645],
    ["M9", 213.000, 205.645],
    ["M9", 213.000, 209.645],
    ["M9", 213.000, 213.645],
    ["M9", 213.000, 217.645],
    ["M9", 213.000, 221.645],
    ["M9", 261.000, 205.645],
    ["M9", 261.000, 209.645],
    ["M9", 261.000, 213.645],
    ["M9", 261.000, 217.645],
    ["M9", 261.000, 221.645],
    ["M9", 321.000, 205.645],
    ["M9", 321.000, 209.645],
    ["M9", 321.000, 213.645],
    ["M9", 321.000, 217.645],
    ["M9", 321.000, 221.645],
    ["M9", 369.000, 205.645],
    ["M9", 369.000, 209.645],
    ["M9", 369.000, 213.645],
    ["M9", 369.000, 217.645],
    ["M9", 369.000, 221.645],
    ["M9", 417.000, 205.645],
    ["M9", 417.000, 209.645],
    ["M9", 417.000, 213.645],
    ["M9", 417.000, 217.645],
    ["M9", 417.000, 221.645],
    ["M9", 465.000, 205.645],
    ["M9", 465.000, 209.645],
    ["M9", 465.000, 213.645],
    ["M9", 465.000, 217.645],
    ["M9", 465.000, 221.645],
    ["M9", 513.000, 205.645],
    ["M9", 513.000, 209.645],
    ["M9", 513.000, 213.645],
    ["M9", 513.000, 217.645],
    ["M9", 513.000, 221.645],
    ["M9", 561.000, 205.645],
    ["M9", 561.000, 209.645],
    ["M9", 561.000, 213.645],
    ["M9", 561.000, 217.645],
    ["M9", 561.000, 221.645],
    ["M9", 621.000, 205.645],
    ["M9", 621.000, 209.645],
    ["M9", 621.000, 213.645],
    ["M9", 621.000, 217.645],
    ["M9", 621.000, 221.645],
    ["M9", 669.000, 205.645],
    ["M9", 669.000, 209.645],
    ["M9", 669.000, 213.645],
    ["M9", 669.000, 217.645],
    ["M9", 669.000, 221.645],
    ["M9", 717.000, 205.645],
    ["M9", 717.000, 209.645],
    ["M9", 717.000, 213.645],
    ["M9", 717.000, 217.645],
    ["M9", 717.000, 221.645],
    ["M9", 765.000, 205.645],
    ["M9", 765.000, 209.645],
    ["M9", 765.000, 213.645],
    ["M9", 765.000, 217.645],
    ["M9", 765.000, 221.645],
    ["M9", 813.000, 205.645],
    ["M9", 813.000, 209.645],
    ["M9", 813.000, 213.645],
    ["M9", 813.000, 217.645],
    ["M9", 813.000, 221.645],
    ["M9", 45.000, 255.645],
    ["M9", 45.000, 259.645],
    ["M9", 45.000, 263.645],
    ["M9", 45.000, 267.645],
    ["M9", 45.000, 271.645],
    ["M9", 93.000, 255.645],
    ["M9", 93.000, 259.645],
    ["M9", 93.000, 263.645],
    ["M9", 93.000, 267.645],
    ["M9", 93.000, 271.645],
    ["M9", 141.000, 255.645],
    ["M9", 141.000, 259.645],
    ["M9", 141.000, 263.645],
    ["M9", 141.000, 267.645],
    ["M9", 141.000, 271.645],
    ["M9", 189.000, 255.645],
    ["M9", 189.000, 259.645],
    ["M9", 189.000, 263.645],
    ["M9", 189.000, 267.645],
    ["M9", 189.000, 271.645],
    ["M9", 237.000, 255.645],
    ["M9", 237.000, 259.645],
    ["M9", 237.000, 263.645],
    ["M9", 237.000, 267.645],
    ["M9", 237.000, 271.645],
    ["M9", 297.000, 255.645],
    ["M9", 297.000, 259.645],
    ["M9", 297.000, 263.645],
    ["M9", 297.000, 267.645],
    ["M9", 297.000, 271.645],
    ["M9", 345.000, 255.645],
    ["M9", 345.000, 259.645],
    ["M9", 345.000, 263.645],
    ["M9", 345.000, 267.645],
    ["M9", 345.000, 271.645],
    ["M9", 393.000, 255.645],
    ["M9", 393.000, 259.645],
    ["M9", 393.000, 263.645],
    ["M9", 393.000, 267.645],
    ["M9", 393.000, 271.645],
    ["M9", 441.000, 255.645],
    ["M9", 441.000, 259.645],
    ["M9", 441.000, 263.645],
    ["M9", 441.000, 267.645],
    ["M9", 441.000, 271.645],
    ["M9", 489.000, 255.645],
    ["M9", 489.000, 259.645],
    ["M9", 489.000, 263.645],
    ["M9", 489.000, 267.645],
    ["M9", 489.000, 271.645],
    ["M9", 537.000, 255.645],
    ["M9", 537.000, 259.645],
    ["M9", 537.000, 263.645],
    ["M9", 537.000, 267.645],
    ["M9", 537.000, 271.645],
    ["M9", 597.000, 255.645],
    ["M9", 597.000, 259.645],
    ["M9", 597.000, 263.645],
    ["M9", 597.000, 267.645],
    ["M9", 597.000, 271.645],
    ["M9", 645.000, 255.645],
    ["M9", 645.000, 259.645],
    ["M9", 645.000, 263.645],
    ["M9", 645.000, 267.645],
    ["M9", 645.000, 271.645],
    ["M9", 693.000, 255.645],
    ["M9", 693.000, 259.645],
    ["M9", 693.000, 263.645],
    ["M9", 693.000, 267.645],
    ["M9", 693.000, 271.645],
    ["M9", 741.000, 255.645],
    ["M9", 741.000, 259.645],
    ["M9", 741.000, 263.645],
    ["M9", 741.000, 267.645],
    ["M9", 741.000, 271.645],
    ["M9", 789.000, 255.645],
    ["M9", 789.000, 259.645],
    ["M9", 789.000, 263.645],
    ["M9", 789.000, 267.645],
    ["M9", 789.000, 271.645],
]
sources.VSS = [
    ["M9", 39.000, 5.645],
    ["M9", 39.000, 9.645],
    ["M9", 39.000, 13.645],
    ["M9", 39.000, 17.645],
    ["M9", 39.000, 21.645],
    ["M9", 87.000, 5.645],
    ["M9", 87.000, 9.645],
    ["M9", 87.000, 13.645],
    ["M9", 87.000, 17.645],
    ["M9", 87.000, 21.645],
    ["M9", 147.000, 5.645],
    ["M9", 147.000, 9.645],
    ["M9", 147.000, 13.645],
    ["M9", 147.000, 17.645],
    ["M9", 147.000, 21.645],
    ["M9", 195.000, 5.645],
    ["M9", 195.000, 9.645],
    ["M9", 195.000, 13.645],
    ["M9", 195.000, 17.645],
    ["M9", 195.000, 21.645],
    ["M9", 243.000, 5.645],
    ["M9", 243.000, 9.645],
    ["M9", 243.000, 13.645],
    ["M9", 243.000, 17.645],
    ["M9", 243.000, 21.645],
    ["M9", 291.000, 5.645],
    ["M9", 291.000, 9.645],
    ["M9", 291.000, 13.645],
    ["M9", 291.000, 17.645],
    ["M9", 291.000, 21.645],
    ["M9", 339.000, 5.645],
    ["M9", 339.000, 9.645],
    ["M9", 339.000, 13.645],
    ["M9", 339.000, 17.645],
    ["M9", 339.000, 21.645],
    ["M9", 387.000, 5.645],
    ["M9", 387.000, 9.645],
    ["M9", 387.000, 13.645],
    ["M9", 387.000, 17.645],
    ["M9", 387.000, 21.645],
    ["M9", 447.000, 5.645],
    ["M9", 447.000, 9.645],
    ["M9", 447.000, 13.645],
    ["M9", 447.000, 17.645],
    ["M9", 447.000, 21.645],
    ["M9", 495.000, 5.645],
    ["M9", 495.000, 9.645],
    ["M9", 495.000, 13.645],
    ["M9", 495.000, 17.645],
    ["M9", 495.000, 21.645],
    ["M9", 543.000, 5.645],
    ["M9", 543.000, 9.645],
    ["M9", 543.000, 13.645],
    ["M9", 543.000, 17.645],
    ["M9", 543.000, 21.645],
    ["M9", 591.000, 5.645],
    ["M9", 591.000, 9.645],
    ["M9", 591.000, 13.645],
    ["M9", 591.000, 17.645],
    ["M9", 591.000, 21.645],
    ["M9", 639.000, 5.645],
    ["M9", 639.000, 9.645],
    ["M9", 639.000, 13.645],
    ["M9", 639.000, 17.645],
    ["M9", 639.000, 21.645],
    ["M9", 687.000, 5.645],
    ["M9", 687.000, 9.645],
    ["M9", 687.000, 13.645],
    ["M9", 687.000, 17.645],
    ["M9", 687.000, 21.645],
    ["M9", 747.000, 5.645],
    ["M9", 747.000, 9.645],
    ["M9", 747.000, 13.645],
    ["M9", 747.000, 17.645],
    ["M9", 747.000, 21.645],
    ["M9", 795.000, 5.645],
    ["M9", 795.000, 9.645],
    ["M9", 795.000, 13.645],
    ["M9", 795.000, 17.645],
    ["M9", 795.000, 21.645],
    ["M9", 15.000, 55.645],
    ["M9", 15.000, 59.645],
    ["M9", 15.000, 63.645],
    ["M9", 15.000, 67.645],
    ["M9", 15.000, 71.645],
    ["M9", 63.000, 55.645],
    ["M9", 63.000, 59.645],
    ["M9", 63.000, 63.645],
    ["M9", 63.000, 67.645],
    ["M9", 63.000, 71.645],
    ["M9", 111.000, 55.645],
    ["M9", 111.000, 59.645],
    ["M9", 111.000, 63.645],
    ["M9", 111.000, 67.645],
    ["M9", 111.000, 71.645],
    ["M9", 171.000, 55.645],
    ["M9", 171.000, 59.645],
    ["M9", 171.000, 63.645],
    ["M9", 171.000, 67.645],
    ["M9", 171.000, 71.645],
    ["M9", 219.000, 55.645],
    ["M9", 219.000, 59.645],
    ["M9", 219.000, 63.645],
    ["M9", 219.000, 67.645],
    ["M9", 219.000, 71.645],
    ["M9", 267.000, 55.645],
    ["M9", 267.000, 59.645],
    ["M9", 267.000, 63.645],
    ["M9", 267.000, 67.645],
    ["M9", 267.000, 71.645],
    ["M9", 315.000, 55.645],
    ["M9", 315.000, 59.645],
    ["M9", 315.000, 63.645],
    ["M9", 315.000, 67.645],
    ["M9", 315.000, 71.645],
    ["M9", 363.000, 55.645],
    ["M9", 363.000, 59.645],
    ["M9", 363.000, 63.645],
    ["M9", 363.000, 67.645],
    ["M9", 363.000, 71.645],
    ["M9", 411.000, 55.645],
    ["M9", 411.000, 59.645],
    ["M9", 411.000, 63.645],
    ["M9", 411.000, 67.645],
    ["M9", 411.000, 71.645],
    ["M9", 471.000, 55.645],
    ["M9", 471.000, 59.645],
    ["M9", 471.000, 63.645],
    ["M9", 471.000, 67.645],
    ["M9", 471.000, 71.645],
    ["M9", 519.000, 55.645],
    ["M9", 519.000, 59.645],
    ["M9", 519.000, 63.645],
    ["M9", 519.000, 67.645],
    ["M9", 519.000, 71.645],
    ["M9", 567.000, 55.645],
    ["M9", 567.000, 59.645],
    ["M9", 567.000, 63.645],
    ["M9", 567.000, 67.645],
    ["M9", 567.000, 71.645],
    ["M9", 615.000, 55.645],
    ["M9", 615.000, 59.645],
    ["M9", 615.000, 63.645],
    ["M9", 615.000, 67.645],
    ["M9", 615.000, 71.645],
    ["M9", 663.000, 55.645],
    ["M9", 663.000, 59.645],
    ["M9", 663.000, 63.645],
    ["M9", 663.000, 67.645],
    ["M9", 663.000, 71.645],
    ["M9", 711.000, 55.645],
    ["M9", 711.000, 59.645],
    ["M9", 711.000, 63.645],
    ["M9", 711.000, 67.645],
    ["M9", 711.000, 71.645],
    ["M9", 771.000, 55.645],
    ["M9", 771.000, 59.645],
    ["M9", 771.000, 63.645],
    ["M9", 771.000, 67.645],
    ["M9", 771.000, 71.645],
    ["M9", 819.000, 55.645],
    ["M9", 819.000, 59.645],
    ["M9", 819.000, 63.645],
    ["M9", 819.000, 67.645],
    ["M9", 819.000, 71.645],
    ["M9", 39.000, 105.645],
    ["M9", 39.000, 109.645],
    ["M9", 39.000, 113.645],
    ["M9", 39.000, 117.645],
    ["M9", 39.000, 121.645],
    ["M9", 87.000, 105.645],
    ["M9", 87.000, 109.645],
    ["M9", 87.000, 113.645],
    ["M9", 87.000, 117.645],
    ["M9", 87.000, 121.645],
    ["M9", 147.000, 105.645],
    ["M9", 147.000, 109.645],
    ["M9", 147.000, 113.645],
    ["M9", 147.000, 117.645],
    ["M9", 147.000, 121.645],
    ["M9", 195.000, 105.645],
    ["M9", 195.000, 109.645],
    ["M9", 195.000, 113.645],
    ["M9", 195.000, 117.645],
    ["M9", 195.000, 121.645],
    ["M9", 243.000, 105.645],
    ["M9", 243.000, 109.645],
    ["M9", 243.000, 113.645],
    ["M9", 243.000, 117.645],
    ["M9", 243.000, 121.645],
    ["M9", 291.000, 105.645],
    ["M9", 291.000, 109.645],
    ["M9", 291.000, 113.645],
    ["M9", 291.000, 117.645],
    ["M9", 291.000, 121.645],
    ["M9", 339.000, 105.645],
    ["M9", 339.000, 109.645],
    ["M9", 339.000, 113.645],
    ["M9", 339.000, 117.645],
    ["M9", 339.000, 121.645],
    ["M9", 387.000, 105.645],
    ["M9", 387.000, 109.645],
    ["M9", 387.000, 113.645],
    ["M9", 387.000, 117.645],
    ["M9", 387.000, 121.645],
    ["M9", 447.000, 105.645],
    ["M9", 447.000, 109.645],
    ["M9", 447.000, 113.645],
    ["M9", 447.000, 117.645],
    ["M9", 447.000, 121.645],
    ["M9", 495.000, 105.645],
    ["M9", 495.000, 109.645],
    ["M9", 495.000, 113.645],
    ["M9", 495.000, 117.645],
    ["M9", 495.000, 121.645],
    ["M9", 543.000, 105.645],
    ["M9", 543.000, 109.645],
    ["M9", 543.000, 113.645],
    ["M9", 543.000, 117.645],
    ["M9", 543.000, 121.645],
    ["M9", 591.000, 105.645],
    ["M9", 591.000, 109.645],
    ["M9", 591.000, 113.645],
    ["M9", 591.000, 117.645],
    ["M9", 591.000, 121.645],
    ["M9", 639.000, 105.645],
    ["M9", 639.000, 109.645],
    ["M9", 639.000, 113.645],
    ["M9", 639.000, 117.645],
    ["M9", 639.000, 121.645],
    ["M9", 687.000, 105.645],
    ["M9", 687.000, 109.645],
    ["M9", 687.000, 113.645],
    ["M9", 687.000, 117.645],
    ["M9", 687.000, 121.645],
    ["M9", 747.000, 105.645],
    ["M9", 747.000, 109.645],
    ["M9", 747.000, 113.645],
    ["M9", 747.000, 117.645],
    ["M9", 747.000, 121.645],
    ["M9", 795.000, 105.645],
    ["M9", 795.000, 109.645],
    ["M9", 795.000, 113.645],
    ["M9", 795.000, 117.645],
    ["M9", 795.000, 121.645],
    ["M9", 15.000, 155.645],
    ["M9", 15.000, 159.645],
    ["M9", 15.000, 163.645],
    ["M9", 15.000, 167.645],
    ["M9", 15.000, 171.645],
    ["M9", 63.000, 155.645],
    ["M9", 63.000, 159.645],
    ["M9", 63.000, 163.645],
    ["M9", 63.000, 167.645],
    ["M9", 63.000, 171.645],
    ["M9", 111.000, 155.645],
    ["M9", 111.000, 159.645],
    ["M9", 111.000, 163.645],
    ["M9", 111.000, 167.645],
    ["M9", 111.000, 171.645],
    ["M9", 171.000, 155.645],
    ["M9", 171.000, 159.645],
    ["M9", 171.000, 163.645],
    ["M9", 171.000, 167.645],
    ["M9", 171.000, 171.645],
    ["M9", 219.000, 155.645],
    ["M9", 219.000, 159.645],
    ["M9", 219.000, 163.645],
    ["M9", 219.000, 167.645],
    ["M9", 219.000, 171.645],
    ["M9", 267.000, 155.645],
    ["M9", 267.000, 159.645],
    ["M9", 267.000, 163.645],
    ["M9", 267.000, 167.645],
    ["M9", 267.000, 171.645],
    ["M9", 315.000, 155.645],
    ["M9", 315.000, 159.645],
    ["M9", 315.000, 163.645],
    ["M9", 315.000, 167.645],
    ["M9", 315.000, 171.645],
    ["M9", 363.000, 155.645],
    ["M9", 363.000, 159.645],
    ["M9", 363.000, 163.645],
    ["M9", 363.000, 167.645],
    ["M9", 363.000, 171.645],
    ["M9", 411.000, 155.645],
    ["M9", 411.000, 159.645],
    ["M9", 411.000, 163.645],
    ["M9", 411.000, 167.645],
    ["M9", 411.000, 171.645],
    ["M9", 471.000, 155.645],
    ["M9", 471.000, 159.645],
    ["M9", 471.000, 163.645],
    ["M9", 471.000, 167.645],
    ["M9", 471.000, 171.645],
    ["M9", 519.000, 155.645],
    ["M9", 519.000, 159.645],
    ["M9", 519.000, 163.645],
    ["M9", 519.000, 167.645],
    ["M9", 519.000, 171.645],
    ["M9", 567.000, 155.645],
    ["M9", 567.000, 159.645],
    ["M9", 567.000, 163.645],
    ["M9", 567.000, 167.645],
    ["M9", 567.000, 171.645],
    ["M9", 615.000, 155.645],
    ["M9", 615.000, 159.645],
    ["M9", 615.000, 163.645],
    ["M9", 615.000, 167.645],
    ["M9", 615.000, 171.645],
    ["M9", 663.000, 155.645],
    ["M9", 663.000, 159.645],
    ["M9", 663.000, 163.645],
    ["M9", 663.000, 167.645],
    ["M9", 663.000, 171.645],
    ["M9", 711.000, 155.645],
    ["M9", 711.000, 159.645],
    ["M9", 711.000, 163.645],
    ["M9", 711.000, 167.645],
    ["M9", 711.000, 171.645],
    ["M9", 771.000, 155.645],
    ["M9", 771.000, 159.645],
    ["M9", 771.000, 163.645],
    ["M9", 771.000, 167.645],
    ["M9", 771.000, 171.645],
    ["M9", 819.000, 155.645],
    ["M9", 819.000, 159.645],
    ["M9", 819.000, 163.645],
    ["M9", 819.000, 167.645],
    ["M9", 819.000, 171.645],
    ["M9", 39.000, 205.645],
    ["M9", 39.000, 209.645],
    ["M9", 39.000, 213.645],
    ["M9", 39.000, 217.645],
    ["M9", 39.000, 221.645],
    ["M9", 87.000, 205.645],
    ["M9", 87.000, 209.645],
    ["M9", 87.000, 213.645],
    ["M9", 87.000, 217.645],
    ["M9", 87.000, 221.645],
    ["M9", 147.000, 205.645],
    ["M9", 147.000, 209.645],
    ["M9", 147.000, 213.645],
    ["M9", 147.000, 217.645],
    ["M9", 147.000, 221.645],
    ["M9", 195.000, 205.645],
    ["M9", 195.000, 209.645],
    ["M9", 195.000, 213.645],
    ["M9", 195.000, 217.645],
    ["M9", 195.000, 221.645],
    ["M9", 243.000, 205.645],
    ["M9", 243.000, 209.645],
    ["M9", 243.000, 213.645],
    ["M9", 243.000, 217.645],
    ["M9", 243.000, 221.645],
    ["M9", 291.000, 205.645],
    ["M9", 291.000, 209.645],
    ["M9", 291.000, 213.645],
    ["M9", 291.000, 217.645],
    ["M9", 291.000, 221.645],
    ["M9", 339.000, 205.645],
    ["M9", 339.000, 209.645],
    ["M9", 339.000, 213.645],
    ["M9", 339.000, 217.645],
    ["M9", 339.000, 221.645],
    ["M9", 387.000, 205.645],
    ["M9", 387.000, 209.645],
    ["M9", 387.000, 213.645],
    ["M9", 387.000, 217.645],
    ["M9", 387.000, 221.645],
    ["M9", 447.000, 205.645],
    ["M9", 447.000, 209.645],
    ["M9", 447.000, 213.645],
    ["M9", 447.000, 217.645],
    ["M9", 447.000, 221.645],
    ["M9", 495.000, 205.645],
    ["M9", 495.000, 209.645],
    ["M9", 495.000, 213.645],
    ["M9", 495.000, 217.645],
    ["M9", 495.000, 221.645],
    ["M9", 543.000, 205.645],
    ["M9", 543.000, 209.645],
    ["M9", 543.000, 213.645],
    ["M9", 543.000, 217.645],
    ["M9", 543.000, 221.645],
    ["M9", 591.000, 205.645],
    ["M9", 591.000, 209.645],
    ["M9", 591.000, 213.645],
    ["M9", 591.000, 217.645],
    ["M9", 591.000, 221.645],
    ["M9", 639.000, 205.645],
    ["M9", 639.000, 209.645],
    ["M9", 639.000, 213.645],
    ["M9", 639.000, 217.645],
    ["M9", 639.000, 221.645],
    ["M9", 687.000, 205.645],
    ["M9", 687.000, 209.645],
    ["M9", 687.000, 213.645],
    ["M9", 687.000, 217.645],
    ["M9", 687.000, 221.645],
    ["M9", 747.000, 205.645],
    ["M9", 747.000, 209.645],
    ["M9", 747.000, 213.645],
    ["M9", 747.000, 217.645],
    ["M9", 747.000, 221.645],
    ["M9", 795.000, 205.645],
    ["M9", 795.000, 209.645],
    ["M9", 795.000, 213.645],
    ["M9", 795.000, 217.645],
    ["M9", 795.000, 221.645],
    ["M9", 15.000, 255.645],
    ["M9", 15.000, 259.645],
    ["M9", 15.000, 263.645],
    ["M9", 15.000, 267.645],
    ["M9", 63.000, 255.645],
    ["M9", 63.000, 259.645],
    ["M9", 63.000, 263.645],
    ["M9", 63.000, 267.645],
    ["M9", 111.000, 255.645],
    ["M9", 111.000, 259.645],
    ["M9", 111.000, 263.645],
    ["M9", 111.000, 267.645],
    ["M9", 171.000, 255.645],
    ["M9", 171.000, 259.645],
    ["M9", 171.000, 263.645],
    ["M9", 171.000, 267.645],
    ["M9", 219.000, 255.645],
    ["M9", 219.000, 259.645],
    ["M9", 219.000, 263.645],
    ["M9", 219.000, 267.645],
    ["M9", 267.000, 255.645],
    ["M9", 267.000, 259.645],
    ["M9", 267.000, 263.645],
    ["M9", 267.000, 267.645],
    ["M9", 315.000, 255.645],
    ["M9", 315.000, 259.645],
    ["M9", 315.000, 263.645],
    ["M9", 315.000, 267.645],
    ["M9", 363.000, 255.645],
    ["M9", 363.000, 259.645],
    ["M9", 363.000, 263.645],
    ["M9", 363.000, 267.645],
    ["M9", 411.000, 255.645],
    ["M9", 411.000, 259.645],
    ["M9", 411.000, 263.645],
    ["M9", 411.000, 267.645],
    ["M9", 471.000, 255.645],
    ["M9", 471.000, 259.645],
    ["M9", 471.000, 263.645],
    ["M9", 471.000, 267.645],
    ["M9", 519.000, 255.645],
    ["M9", 519.000, 259.645],
    ["M9", 519.000, 263.645],
    ["M9", 519.000, 267.645],
    ["M9", 567.000, 255.645],
    ["M9", 567.000, 259.645],
    ["M9", 567.000, 263.645],
    ["M9", 567.000, 267.645],
    ["M9", 615.000, 255.645],
    ["M9", 615.000, 259.645],
    ["M9", 615.000, 263.645],
    ["M9", 615.000, 267.645],
    ["M9", 663.000, 255.645],
    ["M9", 663.000, 259.645],
    ["M9", 663.000, 263.645],
    ["M9", 663.000, 267.645],
    ["M9", 711.000, 255.645],
    ["M9", 711.000, 259.645],
    ["M9", 711.000, 263.645],
    ["M9", 711.000, 267.645],
    ["M9", 771.000, 255.645],
    ["M9", 771.000, 259.645],
    ["M9", 771.000, 263.645],
    ["M9", 771.000, 267.645],
    ["M9", 819.000, 255.645],
    ["M9", 819.000, 259.645],
    ["M9", 819.000, 263.645],
    ["M9", 819.000, 267.645],
]
