# Albatross-RAN top: bump feed points, written by flow/scripts/top_bumps.tcl from the power grid
[power]
sources.VDD = [
  ["M9", 13.5, 11.4], ["M9", 13.5, 16.4], ["M9", 13.5, 21.4],
  ["M9", 113.5, 11.4], ["M9", 113.5, 16.4], ["M9", 113.5, 21.4],
  ["M9", 213.5, 11.4], ["M9", 213.5, 16.4], ["M9", 213.5, 21.4],
  ["M9", 313.5, 11.4], ["M9", 313.5, 16.4], ["M9", 313.5, 21.4],
  ["M9", 413.5, 11.4], ["M9", 413.5, 16.4], ["M9", 413.5, 21.4],
  ["M9", 63.5, 61.4], ["M9", 63.5, 66.4], ["M9", 63.5, 71.4],
  ["M9", 163.5, 61.4], ["M9", 163.5, 66.4], ["M9", 163.5, 71.4],
  ["M9", 263.5, 61.4], ["M9", 263.5, 66.4], ["M9", 263.5, 71.4],
  ["M9", 363.5, 61.4], ["M9", 363.5, 66.4], ["M9", 363.5, 71.4],
  ["M9", 13.5, 111.4], ["M9", 13.5, 116.4], ["M9", 13.5, 121.4],
  ["M9", 113.5, 111.4], ["M9", 113.5, 116.4], ["M9", 113.5, 121.4],
  ["M9", 213.5, 111.4], ["M9", 213.5, 116.4], ["M9", 213.5, 121.4],
  ["M9", 313.5, 111.4], ["M9", 313.5, 116.4], ["M9", 313.5, 121.4],
  ["M9", 413.5, 111.4], ["M9", 413.5, 116.4], ["M9", 413.5, 121.4],
  ["M9", 63.5, 161.4], ["M9", 63.5, 166.4], ["M9", 63.5, 171.4],
  ["M9", 163.5, 161.4], ["M9", 163.5, 166.4], ["M9", 163.5, 171.4],
  ["M9", 263.5, 161.4], ["M9", 263.5, 166.4], ["M9", 263.5, 171.4],
  ["M9", 363.5, 161.4], ["M9", 363.5, 166.4], ["M9", 363.5, 171.4],
]
sources.VSS = [
  ["M9", 68.5, 11.4], ["M9", 68.5, 16.4], ["M9", 68.5, 21.4],
  ["M9", 168.5, 11.4], ["M9", 168.5, 16.4], ["M9", 168.5, 21.4],
  ["M9", 268.5, 11.4], ["M9", 268.5, 16.4], ["M9", 268.5, 21.4],
  ["M9", 368.5, 11.4], ["M9", 368.5, 16.4], ["M9", 368.5, 21.4],
  ["M9", 18.5, 61.4], ["M9", 18.5, 66.4], ["M9", 18.5, 71.4],
  ["M9", 118.5, 61.4], ["M9", 118.5, 66.4], ["M9", 118.5, 71.4],
  ["M9", 218.5, 61.4], ["M9", 218.5, 66.4], ["M9", 218.5, 71.4],
  ["M9", 318.5, 61.4], ["M9", 318.5, 66.4], ["M9", 318.5, 71.4],
  ["M9", 418.5, 61.4], ["M9", 418.5, 66.4], ["M9", 418.5, 71.4],
  ["M9", 68.5, 111.4], ["M9", 68.5, 116.4], ["M9", 68.5, 121.4],
  ["M9", 168.5, 111.4], ["M9", 168.5, 116.4], ["M9", 168.5, 121.4],
  ["M9", 268.5, 111.4], ["M9", 268.5, 116.4], ["M9", 268.5, 121.4],
  ["M9", 368.5, 111.4], ["M9", 368.5, 116.4], ["M9", 368.5, 121.4],
  ["M9", 18.5, 161.4], ["M9", 18.5, 166.4], ["M9", 18.5, 171.4],
  ["M9", 118.5, 161.4], ["M9", 118.5, 166.4], ["M9", 118.5, 171.4],
  ["M9", 218.5, 161.4], ["M9", 218.5, 166.4], ["M9", 218.5, 171.4],
  ["M9", 318.5, 161.4], ["M9", 318.5, 166.4], ["M9", 318.5, 171.4],
  ["M9", 418.5, 161.4], ["M9", 418.5, 166.4], ["M9", 418.5, 171.4],
]
