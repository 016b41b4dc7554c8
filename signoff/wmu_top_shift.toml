# Shift IR workload: chains at 250 MHz, SRAMs idle
[power]
workload = "test=shift,period_ns=4.0"
mode = "shift"
macro_mw.fakeregfile_128x64 = 0.2
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Bump feed points (written by make top-bumps from flow/wmu_top/bumps.tcl; do not edit)
sources.VDD = [["M9", 16.667, 19.435], ["M9", 16.667, 23.435], ["M9", 16.667, 27.435], ["M9", 16.667, 31.435], ["M9", 10.417, 19.435], ["M9", 10.417, 23.435], ["M9", 10.417, 27.435], ["M9", 10.417, 31.435], ["M9", 116.667, 19.435], ["M9", 116.667, 23.435], ["M9", 116.667, 27.435], ["M9", 116.667, 31.435], ["M9", 110.417, 19.435], ["M9", 110.417, 23.435], ["M9", 110.417, 27.435], ["M9", 110.417, 31.435], ["M9", 216.667, 19.435], ["M9", 216.667, 23.435], ["M9", 216.667, 27.435], ["M9", 216.667, 31.435], ["M9", 210.417, 19.435], ["M9", 210.417, 23.435], ["M9", 210.417, 27.435], ["M9", 210.417, 31.435], ["M9", 316.667, 19.435], ["M9", 316.667, 23.435], ["M9", 316.667, 27.435], ["M9", 316.667, 31.435], ["M9", 310.417, 19.435], ["M9", 310.417, 23.435], ["M9", 310.417, 27.435], ["M9", 310.417, 31.435], ["M9", 416.667, 19.435], ["M9", 416.667, 23.435], ["M9", 416.667, 27.435], ["M9", 416.667, 31.435], ["M9", 410.417, 19.435], ["M9", 410.417, 23.435], ["M9", 410.417, 27.435], ["M9", 410.417, 31.435], ["M9", 66.667, 69.435], ["M9", 66.667, 73.435], ["M9", 66.667, 77.435], ["M9", 66.667, 81.435], ["M9", 60.417, 69.435], ["M9", 60.417, 73.435], ["M9", 60.417, 77.435], ["M9", 60.417, 81.435], ["M9", 166.667, 69.435], ["M9", 166.667, 73.435], ["M9", 166.667, 77.435], ["M9", 166.667, 81.435], ["M9", 160.417, 69.435], ["M9", 160.417, 73.435], ["M9", 160.417, 77.435], ["M9", 160.417, 81.435], ["M9", 266.667, 69.435], ["M9", 266.667, 73.435], ["M9", 266.667, 77.435], ["M9", 266.667, 81.435], ["M9", 260.417, 69.435], ["M9", 260.417, 73.435], ["M9", 260.417, 77.435], ["M9", 260.417, 81.435], ["M9", 366.667, 69.435], ["M9", 366.667, 73.435], ["M9", 366.667, 77.435], ["M9", 366.667, 81.435], ["M9", 360.417, 69.435], ["M9", 360.417, 73.435], ["M9", 360.417, 77.435], ["M9", 360.417, 81.435], ["M9", 16.667, 119.435], ["M9", 16.667, 123.435], ["M9", 16.667, 127.435], ["M9", 16.667, 131.435], ["M9", 10.417, 119.435], ["M9", 10.417, 123.435], ["M9", 10.417, 127.435], ["M9", 10.417, 131.435], ["M9", 116.667, 119.435], ["M9", 116.667, 123.435], ["M9", 116.667, 127.435], ["M9", 116.667, 131.435], ["M9", 110.417, 119.435], ["M9", 110.417, 123.435], ["M9", 110.417, 127.435], ["M9", 110.417, 131.435], ["M9", 216.667, 119.435], ["M9", 216.667, 123.435], ["M9", 216.667, 127.435], ["M9", 216.667, 131.435], ["M9", 210.417, 119.435], ["M9", 210.417, 123.435], ["M9", 210.417, 127.435], ["M9", 210.417, 131.435], ["M9", 316.667, 119.435], ["M9", 316.667, 123.435], ["M9", 316.667, 127.435], ["M9", 316.667, 131.435], ["M9", 310.417, 119.435], ["M9", 310.417, 123.435], ["M9", 310.417, 127.435], ["M9", 310.417, 131.435], ["M9", 416.667, 119.435], ["M9", 416.667, 123.435], ["M9", 416.667, 127.435], ["M9", 416.667, 131.435], ["M9", 410.417, 119.435], ["M9", 410.417, 123.435], ["M9", 410.417, 127.435], ["M9", 410.417, 131.435], ["M9", 66.667, 169.435], ["M9", 66.667, 173.435], ["M9", 66.667, 177.435], ["M9", 66.667, 181.435], ["M9", 60.417, 169.435], ["M9", 60.417, 173.435], ["M9", 60.417, 177.435], ["M9", 60.417, 181.435], ["M9", 166.667, 169.435], ["M9", 166.667, 173.435], ["M9", 166.667, 177.435], ["M9", 166.667, 181.435], ["M9", 160.417, 169.435], ["M9", 160.417, 173.435], ["M9", 160.417, 177.435], ["M9", 160.417, 181.435], ["M9", 266.667, 169.435], ["M9", 266.667, 173.435], ["M9", 266.667, 177.435], ["M9", 266.667, 181.435], ["M9", 260.417, 169.435], ["M9", 260.417, 173.435], ["M9", 260.417, 177.435], ["M9", 260.417, 181.435], ["M9", 366.667, 169.435], ["M9", 366.667, 173.435], ["M9", 366.667, 177.435], ["M9", 366.667, 181.435], ["M9", 360.417, 169.435], ["M9", 360.417, 173.435], ["M9", 360.417, 177.435], ["M9", 360.417, 181.435], ["M9", 16.667, 219.435], ["M9", 16.667, 223.435], ["M9", 16.667, 227.435], ["M9", 16.667, 231.435], ["M9", 10.417, 219.435], ["M9", 10.417, 223.435], ["M9", 10.417, 227.435], ["M9", 10.417, 231.435], ["M9", 116.667, 219.435], ["M9", 116.667, 223.435], ["M9", 116.667, 227.435], ["M9", 116.667, 231.435], ["M9", 110.417, 219.435], ["M9", 110.417, 223.435], ["M9", 110.417, 227.435], ["M9", 110.417, 231.435], ["M9", 216.667, 219.435], ["M9", 216.667, 223.435], ["M9", 216.667, 227.435], ["M9", 216.667, 231.435], ["M9", 210.417, 219.435], ["M9", 210.417, 223.435], ["M9", 210.417, 227.435], ["M9", 210.417, 231.435], ["M9", 316.667, 219.435], ["M9", 316.667, 223.435], ["M9", 316.667, 227.435], ["M9", 316.667, 231.435], ["M9", 310.417, 219.435], ["M9", 310.417, 223.435], ["M9", 310.417, 227.435], ["M9", 310.417, 231.435], ["M9", 416.667, 219.435], ["M9", 416.667, 223.435], ["M9", 416.667, 227.435], ["M9", 416.667, 231.435], ["M9", 410.417, 219.435], ["M9", 410.417, 223.435], ["M9", 410.417, 227.435], ["M9", 410.417, 231.435], ["M9", 66.667, 269.435], ["M9", 66.667, 273.435], ["M9", 66.667, 277.435], ["M9", 66.667, 281.435], ["M9", 60.417, 269.435], ["M9", 60.417, 273.435], ["M9", 60.417, 277.435], ["M9", 60.417, 281.435], ["M9", 166.667, 269.435], ["M9", 166.667, 273.435], ["M9", 166.667, 277.435], ["M9", 166.667, 281.435], ["M9", 160.417, 269.435], ["M9", 160.417, 273.435], ["M9", 160.417, 277.435], ["M9", 160.417, 281.435], ["M9", 266.667, 269.435], ["M9", 266.667, 273.435], ["M9", 266.667, 277.435], ["M9", 266.667, 281.435], ["M9", 260.417, 269.435], ["M9", 260.417, 273.435], ["M9", 260.417, 277.435], ["M9", 260.417, 281.435], ["M9", 366.667, 269.435], ["M9", 366.667, 273.435], ["M9", 366.667, 277.435], ["M9", 366.667, 281.435], ["M9", 360.417, 269.435], ["M9", 360.417, 273.435], ["M9", 360.417, 277.435], ["M9", 360.417, 281.435], ["M9", 16.667, 319.435], ["M9", 16.667, 323.435], ["M9", 16.667, 327.435], ["M9", 16.667, 331.435], ["M9", 10.417, 319.435], ["M9", 10.417, 323.435], ["M9", 10.417, 327.435], ["M9", 10.417, 331.435], ["M9", 116.667, 319.435], ["M9", 116.667, 323.435], ["M9", 116.667, 327.435], ["M9", 116.667, 331.435], ["M9", 110.417, 319.435], ["M9", 110.417, 323.435], ["M9", 110.417, 327.435], ["M9", 110.417, 331.435], ["M9", 216.667, 319.435], ["M9", 216.667, 323.435], ["M9", 216.667, 327.435], ["M9", 216.667, 331.435], ["M9", 210.417, 319.435], ["M9", 210.417, 323.435], ["M9", 210.417, 327.435], ["M9", 210.417, 331.435], ["M9", 316.667, 319.435], ["M9", 316.667, 323.435], ["M9", 316.667, 327.435], ["M9", 316.667, 331.435], ["M9", 310.417, 319.435], ["M9", 310.417, 323.435], ["M9", 310.417, 327.435], ["M9", 310.417, 331.435], ["M9", 416.667, 319.435], ["M9", 416.667, 323.435], ["M9", 416.667, 327.435], ["M9", 416.667, 331.435], ["M9", 410.417, 319.435], ["M9", 410.417, 323.435], ["M9", 410.417, 327.435], ["M9", 410.417, 331.435], ["M9", 66.667, 369.435], ["M9", 66.667, 373.435], ["M9", 66.667, 377.435], ["M9", 66.667, 381.435], ["M9", 60.417, 369.435], ["M9", 60.417, 373.435], ["M9", 60.417, 377.435], ["M9", 60.417, 381.435], ["M9", 166.667, 369.435], ["M9", 166.667, 373.435], ["M9", 166.667, 377.435], ["M9", 166.667, 381.435], ["M9", 160.417, 369.435], ["M9", 160.417, 373.435], ["M9", 160.417, 377.435], ["M9", 160.417, 381.435], ["M9", 266.667, 369.435], ["M9", 266.667, 373.435], ["M9", 266.667, 377.435], ["M9", 266.667, 381.435], ["M9", 260.417, 369.435], ["M9", 260.417, 373.435], ["M9", 260.417, 377.435], ["M9", 260.417, 381.435], ["M9", 366.667, 369.435], ["M9", 366.667, 373.435], ["M9", 366.667, 377.435], ["M9", 366.667, 381.435], ["M9", 360.417, 369.435], ["M9", 360.417, 373.435], ["M9", 360.417, 377.435], ["M9", 360.417, 381.435], ["M9", 16.667, 419.435], ["M9", 16.667, 423.435], ["M9", 16.667, 427.435], ["M9", 16.667, 431.435], ["M9", 10.417, 419.435], ["M9", 10.417, 423.435], ["M9", 10.417, 427.435], ["M9", 10.417, 431.435], ["M9", 116.667, 419.435], ["M9", 116.667, 423.435], ["M9", 116.667, 427.435], ["M9", 116.667, 431.435], ["M9", 110.417, 419.435], ["M9", 110.417, 423.435], ["M9", 110.417, 427.435], ["M9", 110.417, 431.435], ["M9", 216.667, 419.435], ["M9", 216.667, 423.435], ["M9", 216.667, 427.435], ["M9", 216.667, 431.435], ["M9", 210.417, 419.435], ["M9", 210.417, 423.435], ["M9", 210.417, 427.435], ["M9", 210.417, 431.435], ["M9", 316.667, 419.435], ["M9", 316.667, 423.435], ["M9", 316.667, 427.435], ["M9", 316.667, 431.435], ["M9", 310.417, 419.435], ["M9", 310.417, 423.435], ["M9", 310.417, 427.435], ["M9", 310.417, 431.435], ["M9", 416.667, 419.435], ["M9", 416.667, 423.435], ["M9", 416.667, 427.435], ["M9", 416.667, 431.435], ["M9", 410.417, 419.435], ["M9", 410.417, 423.435], ["M9", 410.417, 427.435], ["M9", 410.417, 431.435], ["M9", 66.667, 469.435], ["M9", 66.667, 473.435], ["M9", 66.667, 477.435], ["M9", 66.667, 481.435], ["M9", 60.417, 469.435], ["M9", 60.417, 473.435], ["M9", 60.417, 477.435], ["M9", 60.417, 481.435], ["M9", 166.667, 469.435], ["M9", 166.667, 473.435], ["M9", 166.667, 477.435], ["M9", 166.667, 481.435], ["M9", 160.417, 469.435], ["M9", 160.417, 473.435], ["M9", 160.417, 477.435], ["M9", 160.417, 481.435], ["M9", 266.667, 469.435], ["M9", 266.667, 473.435], ["M9", 266.667, 477.435], ["M9", 266.667, 481.435], ["M9", 260.417, 469.435], ["M9", 260.417, 473.435], ["M9", 260.417, 477.435], ["M9", 260.417, 481.435], ["M9", 366.667, 469.435], ["M9", 366.667, 473.435], ["M9", 366.667, 477.435], ["M9", 366.667, 481.435], ["M9", 360.417, 469.435], ["M9", 360.417, 473.435], ["M9", 360.417, 477.435], ["M9", 360.417, 481.435], ["M9", 16.667, 519.435], ["M9", 16.667, 523.435], ["M9", 16.667, 527.435], ["M9", 16.667, 531.435], ["M9", 10.417, 519.435], ["M9", 10.417, 523.435], ["M9", 10.417, 527.435], ["M9", 10.417, 531.435], ["M9", 116.667, 519.435], ["M9", 116.667, 523.435], ["M9", 116.667, 527.435], ["M9", 116.667, 531.435], ["M9", 110.417, 519.435], ["M9", 110.417, 523.435], ["M9", 110.417, 527.435], ["M9", 110.417, 531.435], ["M9", 216.667, 519.435], ["M9", 216.667, 523.435], ["M9", 216.667, 527.435], ["M9", 216.667, 531.435], ["M9", 210.417, 519.435], ["M9", 210.417, 523.435], ["M9", 210.417, 527.435], ["M9", 210.417, 531.435], ["M9", 316.667, 519.435], ["M9", 316.667, 523.435], ["M9", 316.667, 527.435], ["M9", 316.667, 531.435], ["M9", 310.417, 519.435], ["M9", 310.417, 523.435], ["M9", 310.417, 527.435], ["M9", 310.417, 531.435], ["M9", 416.667, 519.435], ["M9", 416.667, 523.435], ["M9", 416.667, 527.435], ["M9", 416.667, 531.435], ["M9", 410.417, 519.435], ["M9", 410.417, 523.435], ["M9", 410.417, 527.435], ["M9", 410.417, 531.435], ["M9", 66.667, 569.435], ["M9", 66.667, 573.435], ["M9", 66.667, 577.435], ["M9", 66.667, 581.435], ["M9", 60.417, 569.435], ["M9", 60.417, 573.435], ["M9", 60.417, 577.435], ["M9", 60.417, 581.435], ["M9", 166.667, 569.435], ["M9", 166.667, 573.435], ["M9", 166.667, 577.435], ["M9", 166.667, 581.435], ["M9", 160.417, 569.435], ["M9", 160.417, 573.435], ["M9", 160.417, 577.435], ["M9", 160.417, 581.435], ["M9", 266.667, 569.435], ["M9", 266.667, 573.435], ["M9", 266.667, 577.435], ["M9", 266.667, 581.435], ["M9", 260.417, 569.435], ["M9", 260.417, 573.435], ["M9", 260.417, 577.435], ["M9", 260.417, 581.435], ["M9", 366.667, 569.435], ["M9", 366.667, 573.435], ["M9", 366.667, 577.435], ["M9", 366.667, 581.435], ["M9", 360.417, 569.435], ["M9", 360.417, 573.435], ["M9", 360.417, 577.435], ["M9", 360.417, 581.435]]
sources.VSS = [["M9", 63.542, 19.435], ["M9", 63.542, 23.435], ["M9", 63.542, 27.435], ["M9", 63.542, 31.435], ["M9", 57.292, 19.435], ["M9", 57.292, 23.435], ["M9", 57.292, 27.435], ["M9", 57.292, 31.435], ["M9", 163.542, 19.435], ["M9", 163.542, 23.435], ["M9", 163.542, 27.435], ["M9", 163.542, 31.435], ["M9", 157.292, 19.435], ["M9", 157.292, 23.435], ["M9", 157.292, 27.435], ["M9", 157.292, 31.435], ["M9", 263.542, 19.435], ["M9", 263.542, 23.435], ["M9", 263.542, 27.435], ["M9", 263.542, 31.435], ["M9", 257.292, 19.435], ["M9", 257.292, 23.435], ["M9", 257.292, 27.435], ["M9", 257.292, 31.435], ["M9", 363.542, 19.435], ["M9", 363.542, 23.435], ["M9", 363.542, 27.435], ["M9", 363.542, 31.435], ["M9", 357.292, 19.435], ["M9", 357.292, 23.435], ["M9", 357.292, 27.435], ["M9", 357.292, 31.435], ["M9", 13.542, 69.435], ["M9", 13.542, 73.435], ["M9", 13.542, 77.435], ["M9", 13.542, 81.435], ["M9", 7.292, 69.435], ["M9", 7.292, 73.435], ["M9", 7.292, 77.435], ["M9", 7.292, 81.435], ["M9", 113.542, 69.435], ["M9", 113.542, 73.435], ["M9", 113.542, 77.435], ["M9", 113.542, 81.435], ["M9", 107.292, 69.435], ["M9", 107.292, 73.435], ["M9", 107.292, 77.435], ["M9", 107.292, 81.435], ["M9", 213.542, 69.435], ["M9", 213.542, 73.435], ["M9", 213.542, 77.435], ["M9", 213.542, 81.435], ["M9", 207.292, 69.435], ["M9", 207.292, 73.435], ["M9", 207.292, 77.435], ["M9", 207.292, 81.435], ["M9", 313.542, 69.435], ["M9", 313.542, 73.435], ["M9", 313.542, 77.435], ["M9", 313.542, 81.435], ["M9", 307.292, 69.435], ["M9", 307.292, 73.435], ["M9", 307.292, 77.435], ["M9", 307.292, 81.435], ["M9", 413.542, 69.435], ["M9", 413.542, 73.435], ["M9", 413.542, 77.435], ["M9", 413.542, 81.435], ["M9", 407.292, 69.435], ["M9", 407.292, 73.435], ["M9", 407.292, 77.435], ["M9", 407.292, 81.435], ["M9", 63.542, 119.435], ["M9", 63.542, 123.435], ["M9", 63.542, 127.435], ["M9", 63.542, 131.435], ["M9", 57.292, 119.435], ["M9", 57.292, 123.435], ["M9", 57.292, 127.435], ["M9", 57.292, 131.435], ["M9", 163.542, 119.435], ["M9", 163.542, 123.435], ["M9", 163.542, 127.435], ["M9", 163.542, 131.435], ["M9", 157.292, 119.435], ["M9", 157.292, 123.435], ["M9", 157.292, 127.435], ["M9", 157.292, 131.435], ["M9", 263.542, 119.435], ["M9", 263.542, 123.435], ["M9", 263.542, 127.435], ["M9", 263.542, 131.435], ["M9", 257.292, 119.435], ["M9", 257.292, 123.435], ["M9", 257.292, 127.435], ["M9", 257.292, 131.435], ["M9", 363.542, 119.435], ["M9", 363.542, 123.435], ["M9", 363.542, 127.435], ["M9", 363.542, 131.435], ["M9", 357.292, 119.435], ["M9", 357.292, 123.435], ["M9", 357.292, 127.435], ["M9", 357.292, 131.435], ["M9", 13.542, 169.435], ["M9", 13.542, 173.435], ["M9", 13.542, 177.435], ["M9", 13.542, 181.435], ["M9", 7.292, 169.435], ["M9", 7.292, 173.435], ["M9", 7.292, 177.435], ["M9", 7.292, 181.435], ["M9", 113.542, 169.435], ["M9", 113.542, 173.435], ["M9", 113.542, 177.435], ["M9", 113.542, 181.435], ["M9", 107.292, 169.435], ["M9", 107.292, 173.435], ["M9", 107.292, 177.435], ["M9", 107.292, 181.435], ["M9", 213.542, 169.435], ["M9", 213.542, 173.435], ["M9", 213.542, 177.435], ["M9", 213.542, 181.435], ["M9", 207.292, 169.435], ["M9", 207.292, 173.435], ["M9", 207.292, 177.435], ["M9", 207.292, 181.435], ["M9", 313.542, 169.435], ["M9", 313.542, 173.435], ["M9", 313.542, 177.435], ["M9", 313.542, 181.435], ["M9", 307.292, 169.435], ["M9", 307.292, 173.435], ["M9", 307.292, 177.435], ["M9", 307.292, 181.435], ["M9", 413.542, 169.435], ["M9", 413.542, 173.435], ["M9", 413.542, 177.435], ["M9", 413.542, 181.435], ["M9", 407.292, 169.435], ["M9", 407.292, 173.435], ["M9", 407.292, 177.435], ["M9", 407.292, 181.435], ["M9", 63.542, 219.435], ["M9", 63.542, 223.435], ["M9", 63.542, 227.435], ["M9", 63.542, 231.435], ["M9", 57.292, 219.435], ["M9", 57.292, 223.435], ["M9", 57.292, 227.435], ["M9", 57.292, 231.435], ["M9", 163.542, 219.435], ["M9", 163.542, 223.435], ["M9", 163.542, 227.435], ["M9", 163.542, 231.435], ["M9", 157.292, 219.435], ["M9", 157.292, 223.435], ["M9", 157.292, 227.435], ["M9", 157.292, 231.435], ["M9", 263.542, 219.435], ["M9", 263.542, 223.435], ["M9", 263.542, 227.435], ["M9", 263.542, 231.435], ["M9", 257.292, 219.435], ["M9", 257.292, 223.435], ["M9", 257.292, 227.435], ["M9", 257.292, 231.435], ["M9", 363.542, 219.435], ["M9", 363.542, 223.435], ["M9", 363.542, 227.435], ["M9", 363.542, 231.435], ["M9", 357.292, 219.435], ["M9", 357.292, 223.435], ["M9", 357.292, 227.435], ["M9", 357.292, 231.435], ["M9", 13.542, 269.435], ["M9", 13.542, 273.435], ["M9", 13.542, 277.435], ["M9", 13.542, 281.435], ["M9", 7.292, 269.435], ["M9", 7.292, 273.435], ["M9", 7.292, 277.435], ["M9", 7.292, 281.435], ["M9", 113.542, 269.435], ["M9", 113.542, 273.435], ["M9", 113.542, 277.435], ["M9", 113.542, 281.435], ["M9", 107.292, 269.435], ["M9", 107.292, 273.435], ["M9", 107.292, 277.435], ["M9", 107.292, 281.435], ["M9", 213.542, 269.435], ["M9", 213.542, 273.435], ["M9", 213.542, 277.435], ["M9", 213.542, 281.435], ["M9", 207.292, 269.435], ["M9", 207.292, 273.435], ["M9", 207.292, 277.435], ["M9", 207.292, 281.435], ["M9", 313.542, 269.435], ["M9", 313.542, 273.435], ["M9", 313.542, 277.435], ["M9", 313.542, 281.435], ["M9", 307.292, 269.435], ["M9", 307.292, 273.435], ["M9", 307.292, 277.435], ["M9", 307.292, 281.435], ["M9", 413.542, 269.435], ["M9", 413.542, 273.435], ["M9", 413.542, 277.435], ["M9", 413.542, 281.435], ["M9", 407.292, 269.435], ["M9", 407.292, 273.435], ["M9", 407.292, 277.435], ["M9", 407.292, 281.435], ["M9", 63.542, 319.435], ["M9", 63.542, 323.435], ["M9", 63.542, 327.435], ["M9", 63.542, 331.435], ["M9", 57.292, 319.435], ["M9", 57.292, 323.435], ["M9", 57.292, 327.435], ["M9", 57.292, 331.435], ["M9", 163.542, 319.435], ["M9", 163.542, 323.435], ["M9", 163.542, 327.435], ["M9", 163.542, 331.435], ["M9", 157.292, 319.435], ["M9", 157.292, 323.435], ["M9", 157.292, 327.435], ["M9", 157.292, 331.435], ["M9", 263.542, 319.435], ["M9", 263.542, 323.435], ["M9", 263.542, 327.435], ["M9", 263.542, 331.435], ["M9", 257.292, 319.435], ["M9", 257.292, 323.435], ["M9", 257.292, 327.435], ["M9", 257.292, 331.435], ["M9", 363.542, 319.435], ["M9", 363.542, 323.435], ["M9", 363.542, 327.435], ["M9", 363.542, 331.435], ["M9", 357.292, 319.435], ["M9", 357.292, 323.435], ["M9", 357.292, 327.435], ["M9", 357.292, 331.435], ["M9", 13.542, 369.435], ["M9", 13.542, 373.435], ["M9", 13.542, 377.435], ["M9", 13.542, 381.435], ["M9", 7.292, 369.435], ["M9", 7.292, 373.435], ["M9", 7.292, 377.435], ["M9", 7.292, 381.435], ["M9", 113.542, 369.435], ["M9", 113.542, 373.435], ["M9", 113.542, 377.435], ["M9", 113.542, 381.435], ["M9", 107.292, 369.435], ["M9", 107.292, 373.435], ["M9", 107.292, 377.435], ["M9", 107.292, 381.435], ["M9", 213.542, 369.435], ["M9", 213.542, 373.435], ["M9", 213.542, 377.435], ["M9", 213.542, 381.435], ["M9", 207.292, 369.435], ["M9", 207.292, 373.435], ["M9", 207.292, 377.435], ["M9", 207.292, 381.435], ["M9", 313.542, 369.435], ["M9", 313.542, 373.435], ["M9", 313.542, 377.435], ["M9", 313.542, 381.435], ["M9", 307.292, 369.435], ["M9", 307.292, 373.435], ["M9", 307.292, 377.435], ["M9", 307.292, 381.435], ["M9", 413.542, 369.435], ["M9", 413.542, 373.435], ["M9", 413.542, 377.435], ["M9", 413.542, 381.435], ["M9", 407.292, 369.435], ["M9", 407.292, 373.435], ["M9", 407.292, 377.435], ["M9", 407.292, 381.435], ["M9", 63.542, 419.435], ["M9", 63.542, 423.435], ["M9", 63.542, 427.435], ["M9", 63.542, 431.435], ["M9", 57.292, 419.435], ["M9", 57.292, 423.435], ["M9", 57.292, 427.435], ["M9", 57.292, 431.435], ["M9", 163.542, 419.435], ["M9", 163.542, 423.435], ["M9", 163.542, 427.435], ["M9", 163.542, 431.435], ["M9", 157.292, 419.435], ["M9", 157.292, 423.435], ["M9", 157.292, 427.435], ["M9", 157.292, 431.435], ["M9", 263.542, 419.435], ["M9", 263.542, 423.435], ["M9", 263.542, 427.435], ["M9", 263.542, 431.435], ["M9", 257.292, 419.435], ["M9", 257.292, 423.435], ["M9", 257.292, 427.435], ["M9", 257.292, 431.435], ["M9", 363.542, 419.435], ["M9", 363.542, 423.435], ["M9", 363.542, 427.435], ["M9", 363.542, 431.435], ["M9", 357.292, 419.435], ["M9", 357.292, 423.435], ["M9", 357.292, 427.435], ["M9", 357.292, 431.435], ["M9", 13.542, 469.435], ["M9", 13.542, 473.435], ["M9", 13.542, 477.435], ["M9", 13.542, 481.435], ["M9", 7.292, 469.435], ["M9", 7.292, 473.435], ["M9", 7.292, 477.435], ["M9", 7.292, 481.435], ["M9", 113.542, 469.435], ["M9", 113.542, 473.435], ["M9", 113.542, 477.435], ["M9", 113.542, 481.435], ["M9", 107.292, 469.435], ["M9", 107.292, 473.435], ["M9", 107.292, 477.435], ["M9", 107.292, 481.435], ["M9", 213.542, 469.435], ["M9", 213.542, 473.435], ["M9", 213.542, 477.435], ["M9", 213.542, 481.435], ["M9", 207.292, 469.435], ["M9", 207.292, 473.435], ["M9", 207.292, 477.435], ["M9", 207.292, 481.435], ["M9", 313.542, 469.435], ["M9", 313.542, 473.435], ["M9", 313.542, 477.435], ["M9", 313.542, 481.435], ["M9", 307.292, 469.435], ["M9", 307.292, 473.435], ["M9", 307.292, 477.435], ["M9", 307.292, 481.435], ["M9", 413.542, 469.435], ["M9", 413.542, 473.435], ["M9", 413.542, 477.435], ["M9", 413.542, 481.435], ["M9", 407.292, 469.435], ["M9", 407.292, 473.435], ["M9", 407.292, 477.435], ["M9", 407.292, 481.435], ["M9", 63.542, 519.435], ["M9", 63.542, 523.435], ["M9", 63.542, 527.435], ["M9", 63.542, 531.435], ["M9", 57.292, 519.435], ["M9", 57.292, 523.435], ["M9", 57.292, 527.435], ["M9", 57.292, 531.435], ["M9", 163.542, 519.435], ["M9", 163.542, 523.435], ["M9", 163.542, 527.435], ["M9", 163.542, 531.435], ["M9", 157.292, 519.435], ["M9", 157.292, 523.435], ["M9", 157.292, 527.435], ["M9", 157.292, 531.435], ["M9", 263.542, 519.435], ["M9", 263.542, 523.435], ["M9", 263.542, 527.435], ["M9", 263.542, 531.435], ["M9", 257.292, 519.435], ["M9", 257.292, 523.435], ["M9", 257.292, 527.435], ["M9", 257.292, 531.435], ["M9", 363.542, 519.435], ["M9", 363.542, 523.435], ["M9", 363.542, 527.435], ["M9", 363.542, 531.435], ["M9", 357.292, 519.435], ["M9", 357.292, 523.435], ["M9", 357.292, 527.435], ["M9", 357.292, 531.435], ["M9", 13.542, 569.435], ["M9", 13.542, 573.435], ["M9", 13.542, 577.435], ["M9", 13.542, 581.435], ["M9", 7.292, 569.435], ["M9", 7.292, 573.435], ["M9", 7.292, 577.435], ["M9", 7.292, 581.435], ["M9", 113.542, 569.435], ["M9", 113.542, 573.435], ["M9", 113.542, 577.435], ["M9", 113.542, 581.435], ["M9", 107.292, 569.435], ["M9", 107.292, 573.435], ["M9", 107.292, 577.435], ["M9", 107.292, 581.435], ["M9", 213.542, 569.435], ["M9", 213.542, 573.435], ["M9", 213.542, 577.435], ["M9", 213.542, 581.435], ["M9", 207.292, 569.435], ["M9", 207.292, 573.435], ["M9", 207.292, 577.435], ["M9", 207.292, 581.435], ["M9", 313.542, 569.435], ["M9", 313.542, 573.435], ["M9", 313.542, 577.435], ["M9", 313.542, 581.435], ["M9", 307.292, 569.435], ["M9", 307.292, 573.435], ["M9", 307.292, 577.435], ["M9", 307.292, 581.435], ["M9", 413.542, 569.435], ["M9", 413.542, 573.435], ["M9", 413.542, 577.435], ["M9", 413.542, 581.435], ["M9", 407.292, 569.435], ["M9", 407.292, 573.435], ["M9", 407.292, 577.435], ["M9", 407.292, 581.435]]
# End of bump feed points
