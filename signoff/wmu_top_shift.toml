# Shift IR workload: chains at 250 MHz, SRAMs idle. clk runs at 1.2 GHz up to the capture gates, which
# stay shut in shift, as in the shift mode's constraints, so the bench gets that period.
[power]
workload = "+test=shift +period_ns=0.8333"
mode = "shift"
# signoff takes a bank's power from a whole run of its own, and the bank's shift workload has only
# its power and IR run (make signoff), so each bank is given that run's figure here: 31.09 mW,
# power_mw of the bank's shift variant on run 071's ECO database. It must follow that run.
macro_mw.wmu_bank = 31.09
# The register files are macros of the banks' layouts, not of the top's, so their power is in each
# bank's figure.
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Bump feed points (written by make top-bumps from flow/wmu_top/bumps.tcl; do not edit)
sources.VDD = [["M9", 16.868, 19.435], ["M9", 16.868, 23.435], ["M9", 16.868, 27.435], ["M9", 16.868, 31.435], ["M9", 10.618, 19.435], ["M9", 10.618, 23.435], ["M9", 10.618, 27.435], ["M9", 10.618, 31.435], ["M9", 116.868, 19.435], ["M9", 116.868, 23.435], ["M9", 116.868, 27.435], ["M9", 116.868, 31.435], ["M9", 110.618, 19.435], ["M9", 110.618, 23.435], ["M9", 110.618, 27.435], ["M9", 110.618, 31.435], ["M9", 216.868, 19.435], ["M9", 216.868, 23.435], ["M9", 216.868, 27.435], ["M9", 216.868, 31.435], ["M9", 210.618, 19.435], ["M9", 210.618, 23.435], ["M9", 210.618, 27.435], ["M9", 210.618, 31.435], ["M9", 316.868, 19.435], ["M9", 316.868, 23.435], ["M9", 316.868, 27.435], ["M9", 316.868, 31.435], ["M9", 310.618, 19.435], ["M9", 310.618, 23.435], ["M9", 310.618, 27.435], ["M9", 310.618, 31.435], ["M9", 416.868, 19.435], ["M9", 416.868, 23.435], ["M9", 416.868, 27.435], ["M9", 416.868, 31.435], ["M9", 410.618, 19.435], ["M9", 410.618, 23.435], ["M9", 410.618, 27.435], ["M9", 410.618, 31.435], ["M9", 66.868, 69.435], ["M9", 66.868, 73.435], ["M9", 66.868, 77.435], ["M9", 66.868, 81.435], ["M9", 60.618, 69.435], ["M9", 60.618, 73.435], ["M9", 60.618, 77.435], ["M9", 60.618, 81.435], ["M9", 166.868, 69.435], ["M9", 166.868, 73.435], ["M9", 166.868, 77.435], ["M9", 166.868, 81.435], ["M9", 160.618, 69.435], ["M9", 160.618, 73.435], ["M9", 160.618, 77.435], ["M9", 160.618, 81.435], ["M9", 266.868, 69.435], ["M9", 266.868, 73.435], ["M9", 266.868, 77.435], ["M9", 266.868, 81.435], ["M9", 260.618, 69.435], ["M9", 260.618, 73.435], ["M9", 260.618, 77.435], ["M9", 260.618, 81.435], ["M9", 366.868, 69.435], ["M9", 366.868, 73.435], ["M9", 366.868, 77.435], ["M9", 366.868, 81.435], ["M9", 360.618, 69.435], ["M9", 360.618, 73.435], ["M9", 360.618, 77.435], ["M9", 360.618, 81.435], ["M9", 466.868, 69.435], ["M9", 466.868, 73.435], ["M9", 466.868, 77.435], ["M9", 466.868, 81.435], ["M9", 460.618, 69.435], ["M9", 460.618, 73.435], ["M9", 460.618, 77.435], ["M9", 460.618, 81.435], ["M9", 16.868, 119.435], ["M9", 16.868, 123.435], ["M9", 16.868, 127.435], ["M9", 16.868, 131.435], ["M9", 10.618, 119.435], ["M9", 10.618, 123.435], ["M9", 10.618, 127.435], ["M9", 10.618, 131.435], ["M9", 116.868, 119.435], ["M9", 116.868, 123.435], ["M9", 116.868, 127.435], ["M9", 116.868, 131.435], ["M9", 110.618, 119.435], ["M9", 110.618, 123.435], ["M9", 110.618, 127.435], ["M9", 110.618, 131.435], ["M9", 216.868, 119.435], ["M9", 216.868, 123.435], ["M9", 216.868, 127.435], ["M9", 216.868, 131.435], ["M9", 210.618, 119.435], ["M9", 210.618, 123.435], ["M9", 210.618, 127.435], ["M9", 210.618, 131.435], ["M9", 316.868, 119.435], ["M9", 316.868, 123.435], ["M9", 316.868, 127.435], ["M9", 316.868, 131.435], ["M9", 310.618, 119.435], ["M9", 310.618, 123.435], ["M9", 310.618, 127.435], ["M9", 310.618, 131.435], ["M9", 416.868, 119.435], ["M9", 416.868, 123.435], ["M9", 416.868, 127.435], ["M9", 416.868, 131.435], ["M9", 410.618, 119.435], ["M9", 410.618, 123.435], ["M9", 410.618, 127.435], ["M9", 410.618, 131.435], ["M9", 66.868, 169.435], ["M9", 66.868, 173.435], ["M9", 66.868, 177.435], ["M9", 66.868, 181.435], ["M9", 60.618, 169.435], ["M9", 60.618, 173.435], ["M9", 60.618, 177.435], ["M9", 60.618, 181.435], ["M9", 166.868, 169.435], ["M9", 166.868, 173.435], ["M9", 166.868, 177.435], ["M9", 166.868, 181.435], ["M9", 160.618, 169.435], ["M9", 160.618, 173.435], ["M9", 160.618, 177.435], ["M9", 160.618, 181.435], ["M9", 266.868, 169.435], ["M9", 266.868, 173.435], ["M9", 266.868, 177.435], ["M9", 266.868, 181.435], ["M9", 260.618, 169.435], ["M9", 260.618, 173.435], ["M9", 260.618, 177.435], ["M9", 260.618, 181.435], ["M9", 366.868, 169.435], ["M9", 366.868, 173.435], ["M9", 366.868, 177.435], ["M9", 366.868, 181.435], ["M9", 360.618, 169.435], ["M9", 360.618, 173.435], ["M9", 360.618, 177.435], ["M9", 360.618, 181.435], ["M9", 466.868, 169.435], ["M9", 466.868, 173.435], ["M9", 466.868, 177.435], ["M9", 466.868, 181.435], ["M9", 460.618, 169.435], ["M9", 460.618, 173.435], ["M9", 460.618, 177.435], ["M9", 460.618, 181.435], ["M9", 16.868, 219.435], ["M9", 16.868, 223.435], ["M9", 16.868, 227.435], ["M9", 16.868, 231.435], ["M9", 10.618, 219.435], ["M9", 10.618, 223.435], ["M9", 10.618, 227.435], ["M9", 10.618, 231.435], ["M9", 116.868, 219.435], ["M9", 116.868, 223.435], ["M9", 116.868, 227.435], ["M9", 116.868, 231.435], ["M9", 110.618, 219.435], ["M9", 110.618, 223.435], ["M9", 110.618, 227.435], ["M9", 110.618, 231.435], ["M9", 216.868, 219.435], ["M9", 216.868, 223.435], ["M9", 216.868, 227.435], ["M9", 216.868, 231.435], ["M9", 210.618, 219.435], ["M9", 210.618, 223.435], ["M9", 210.618, 227.435], ["M9", 210.618, 231.435], ["M9", 316.868, 219.435], ["M9", 316.868, 223.435], ["M9", 316.868, 227.435], ["M9", 316.868, 231.435], ["M9", 310.618, 219.435], ["M9", 310.618, 223.435], ["M9", 310.618, 227.435], ["M9", 310.618, 231.435], ["M9", 416.868, 219.435], ["M9", 416.868, 223.435], ["M9", 416.868, 227.435], ["M9", 416.868, 231.435], ["M9", 410.618, 219.435], ["M9", 410.618, 223.435], ["M9", 410.618, 227.435], ["M9", 410.618, 231.435], ["M9", 66.868, 269.435], ["M9", 66.868, 273.435], ["M9", 66.868, 277.435], ["M9", 66.868, 281.435], ["M9", 60.618, 269.435], ["M9", 60.618, 273.435], ["M9", 60.618, 277.435], ["M9", 60.618, 281.435], ["M9", 166.868, 269.435], ["M9", 166.868, 273.435], ["M9", 166.868, 277.435], ["M9", 166.868, 281.435], ["M9", 160.618, 269.435], ["M9", 160.618, 273.435], ["M9", 160.618, 277.435], ["M9", 160.618, 281.435], ["M9", 266.868, 269.435], ["M9", 266.868, 273.435], ["M9", 266.868, 277.435], ["M9", 266.868, 281.435], ["M9", 260.618, 269.435], ["M9", 260.618, 273.435], ["M9", 260.618, 277.435], ["M9", 260.618, 281.435], ["M9", 366.868, 269.435], ["M9", 366.868, 273.435], ["M9", 366.868, 277.435], ["M9", 366.868, 281.435], ["M9", 360.618, 269.435], ["M9", 360.618, 273.435], ["M9", 360.618, 277.435], ["M9", 360.618, 281.435], ["M9", 466.868, 269.435], ["M9", 466.868, 273.435], ["M9", 466.868, 277.435], ["M9", 466.868, 281.435], ["M9", 460.618, 269.435], ["M9", 460.618, 273.435], ["M9", 460.618, 277.435], ["M9", 460.618, 281.435], ["M9", 16.868, 319.435], ["M9", 16.868, 323.435], ["M9", 16.868, 327.435], ["M9", 16.868, 331.435], ["M9", 10.618, 319.435], ["M9", 10.618, 323.435], ["M9", 10.618, 327.435], ["M9", 10.618, 331.435], ["M9", 116.868, 319.435], ["M9", 116.868, 323.435], ["M9", 116.868, 327.435], ["M9", 116.868, 331.435], ["M9", 110.618, 319.435], ["M9", 110.618, 323.435], ["M9", 110.618, 327.435], ["M9", 110.618, 331.435], ["M9", 216.868, 319.435], ["M9", 216.868, 323.435], ["M9", 216.868, 327.435], ["M9", 216.868, 331.435], ["M9", 210.618, 319.435], ["M9", 210.618, 323.435], ["M9", 210.618, 327.435], ["M9", 210.618, 331.435], ["M9", 316.868, 319.435], ["M9", 316.868, 323.435], ["M9", 316.868, 327.435], ["M9", 316.868, 331.435], ["M9", 310.618, 319.435], ["M9", 310.618, 323.435], ["M9", 310.618, 327.435], ["M9", 310.618, 331.435], ["M9", 416.868, 319.435], ["M9", 416.868, 323.435], ["M9", 416.868, 327.435], ["M9", 416.868, 331.435], ["M9", 410.618, 319.435], ["M9", 410.618, 323.435], ["M9", 410.618, 327.435], ["M9", 410.618, 331.435], ["M9", 66.868, 369.435], ["M9", 66.868, 373.435], ["M9", 66.868, 377.435], ["M9", 66.868, 381.435], ["M9", 60.618, 369.435], ["M9", 60.618, 373.435], ["M9", 60.618, 377.435], ["M9", 60.618, 381.435], ["M9", 166.868, 369.435], ["M9", 166.868, 373.435], ["M9", 166.868, 377.435], ["M9", 166.868, 381.435], ["M9", 160.618, 369.435], ["M9", 160.618, 373.435], ["M9", 160.618, 377.435], ["M9", 160.618, 381.435], ["M9", 266.868, 369.435], ["M9", 266.868, 373.435], ["M9", 266.868, 377.435], ["M9", 266.868, 381.435], ["M9", 260.618, 369.435], ["M9", 260.618, 373.435], ["M9", 260.618, 377.435], ["M9", 260.618, 381.435], ["M9", 366.868, 369.435], ["M9", 366.868, 373.435], ["M9", 366.868, 377.435], ["M9", 366.868, 381.435], ["M9", 360.618, 369.435], ["M9", 360.618, 373.435], ["M9", 360.618, 377.435], ["M9", 360.618, 381.435], ["M9", 466.868, 369.435], ["M9", 466.868, 373.435], ["M9", 466.868, 377.435], ["M9", 466.868, 381.435], ["M9", 460.618, 369.435], ["M9", 460.618, 373.435], ["M9", 460.618, 377.435], ["M9", 460.618, 381.435], ["M9", 16.868, 419.435], ["M9", 16.868, 423.435], ["M9", 16.868, 427.435], ["M9", 16.868, 431.435], ["M9", 10.618, 419.435], ["M9", 10.618, 423.435], ["M9", 10.618, 427.435], ["M9", 10.618, 431.435], ["M9", 116.868, 419.435], ["M9", 116.868, 423.435], ["M9", 116.868, 427.435], ["M9", 116.868, 431.435], ["M9", 110.618, 419.435], ["M9", 110.618, 423.435], ["M9", 110.618, 427.435], ["M9", 110.618, 431.435], ["M9", 216.868, 419.435], ["M9", 216.868, 423.435], ["M9", 216.868, 427.435], ["M9", 216.868, 431.435], ["M9", 210.618, 419.435], ["M9", 210.618, 423.435], ["M9", 210.618, 427.435], ["M9", 210.618, 431.435], ["M9", 316.868, 419.435], ["M9", 316.868, 423.435], ["M9", 316.868, 427.435], ["M9", 316.868, 431.435], ["M9", 310.618, 419.435], ["M9", 310.618, 423.435], ["M9", 310.618, 427.435], ["M9", 310.618, 431.435], ["M9", 416.868, 419.435], ["M9", 416.868, 423.435], ["M9", 416.868, 427.435], ["M9", 416.868, 431.435], ["M9", 410.618, 419.435], ["M9", 410.618, 423.435], ["M9", 410.618, 427.435], ["M9", 410.618, 431.435], ["M9", 66.868, 469.435], ["M9", 66.868, 473.435], ["M9", 66.868, 477.435], ["M9", 66.868, 481.435], ["M9", 60.618, 469.435], ["M9", 60.618, 473.435], ["M9", 60.618, 477.435], ["M9", 60.618, 481.435], ["M9", 166.868, 469.435], ["M9", 166.868, 473.435], ["M9", 166.868, 477.435], ["M9", 166.868, 481.435], ["M9", 160.618, 469.435], ["M9", 160.618, 473.435], ["M9", 160.618, 477.435], ["M9", 160.618, 481.435], ["M9", 266.868, 469.435], ["M9", 266.868, 473.435], ["M9", 266.868, 477.435], ["M9", 266.868, 481.435], ["M9", 260.618, 469.435], ["M9", 260.618, 473.435], ["M9", 260.618, 477.435], ["M9", 260.618, 481.435], ["M9", 366.868, 469.435], ["M9", 366.868, 473.435], ["M9", 366.868, 477.435], ["M9", 366.868, 481.435], ["M9", 360.618, 469.435], ["M9", 360.618, 473.435], ["M9", 360.618, 477.435], ["M9", 360.618, 481.435], ["M9", 466.868, 469.435], ["M9", 466.868, 473.435], ["M9", 466.868, 477.435], ["M9", 466.868, 481.435], ["M9", 460.618, 469.435], ["M9", 460.618, 473.435], ["M9", 460.618, 477.435], ["M9", 460.618, 481.435], ["M9", 16.868, 519.435], ["M9", 16.868, 523.435], ["M9", 16.868, 527.435], ["M9", 16.868, 531.435], ["M9", 10.618, 519.435], ["M9", 10.618, 523.435], ["M9", 10.618, 527.435], ["M9", 10.618, 531.435], ["M9", 116.868, 519.435], ["M9", 116.868, 523.435], ["M9", 116.868, 527.435], ["M9", 116.868, 531.435], ["M9", 110.618, 519.435], ["M9", 110.618, 523.435], ["M9", 110.618, 527.435], ["M9", 110.618, 531.435], ["M9", 216.868, 519.435], ["M9", 216.868, 523.435], ["M9", 216.868, 527.435], ["M9", 216.868, 531.435], ["M9", 210.618, 519.435], ["M9", 210.618, 523.435], ["M9", 210.618, 527.435], ["M9", 210.618, 531.435], ["M9", 316.868, 519.435], ["M9", 316.868, 523.435], ["M9", 316.868, 527.435], ["M9", 316.868, 531.435], ["M9", 310.618, 519.435], ["M9", 310.618, 523.435], ["M9", 310.618, 527.435], ["M9", 310.618, 531.435], ["M9", 416.868, 519.435], ["M9", 416.868, 523.435], ["M9", 416.868, 527.435], ["M9", 416.868, 531.435], ["M9", 410.618, 519.435], ["M9", 410.618, 523.435], ["M9", 410.618, 527.435], ["M9", 410.618, 531.435], ["M9", 66.868, 569.435], ["M9", 66.868, 573.435], ["M9", 66.868, 577.435], ["M9", 66.868, 581.435], ["M9", 60.618, 569.435], ["M9", 60.618, 573.435], ["M9", 60.618, 577.435], ["M9", 60.618, 581.435], ["M9", 166.868, 569.435], ["M9", 166.868, 573.435], ["M9", 166.868, 577.435], ["M9", 166.868, 581.435], ["M9", 160.618, 569.435], ["M9", 160.618, 573.435], ["M9", 160.618, 577.435], ["M9", 160.618, 581.435], ["M9", 266.868, 569.435], ["M9", 266.868, 573.435], ["M9", 266.868, 577.435], ["M9", 266.868, 581.435], ["M9", 260.618, 569.435], ["M9", 260.618, 573.435], ["M9", 260.618, 577.435], ["M9", 260.618, 581.435], ["M9", 366.868, 569.435], ["M9", 366.868, 573.435], ["M9", 366.868, 577.435], ["M9", 366.868, 581.435], ["M9", 360.618, 569.435], ["M9", 360.618, 573.435], ["M9", 360.618, 577.435], ["M9", 360.618, 581.435], ["M9", 466.868, 569.435], ["M9", 466.868, 573.435], ["M9", 466.868, 577.435], ["M9", 466.868, 581.435], ["M9", 460.618, 569.435], ["M9", 460.618, 573.435], ["M9", 460.618, 577.435], ["M9", 460.618, 581.435]]
sources.VSS = [["M9", 63.743, 19.435], ["M9", 63.743, 23.435], ["M9", 63.743, 27.435], ["M9", 63.743, 31.435], ["M9", 57.493, 19.435], ["M9", 57.493, 23.435], ["M9", 57.493, 27.435], ["M9", 57.493, 31.435], ["M9", 163.743, 19.435], ["M9", 163.743, 23.435], ["M9", 163.743, 27.435], ["M9", 163.743, 31.435], ["M9", 157.493, 19.435], ["M9", 157.493, 23.435], ["M9", 157.493, 27.435], ["M9", 157.493, 31.435], ["M9", 263.743, 19.435], ["M9", 263.743, 23.435], ["M9", 263.743, 27.435], ["M9", 263.743, 31.435], ["M9", 257.493, 19.435], ["M9", 257.493, 23.435], ["M9", 257.493, 27.435], ["M9", 257.493, 31.435], ["M9", 363.743, 19.435], ["M9", 363.743, 23.435], ["M9", 363.743, 27.435], ["M9", 363.743, 31.435], ["M9", 357.493, 19.435], ["M9", 357.493, 23.435], ["M9", 357.493, 27.435], ["M9", 357.493, 31.435], ["M9", 463.743, 19.435], ["M9", 463.743, 23.435], ["M9", 463.743, 27.435], ["M9", 463.743, 31.435], ["M9", 457.493, 19.435], ["M9", 457.493, 23.435], ["M9", 457.493, 27.435], ["M9", 457.493, 31.435], ["M9", 13.743, 69.435], ["M9", 13.743, 73.435], ["M9", 13.743, 77.435], ["M9", 13.743, 81.435], ["M9", 7.493, 69.435], ["M9", 7.493, 73.435], ["M9", 7.493, 77.435], ["M9", 7.493, 81.435], ["M9", 113.743, 69.435], ["M9", 113.743, 73.435], ["M9", 113.743, 77.435], ["M9", 113.743, 81.435], ["M9", 107.493, 69.435], ["M9", 107.493, 73.435], ["M9", 107.493, 77.435], ["M9", 107.493, 81.435], ["M9", 213.743, 69.435], ["M9", 213.743, 73.435], ["M9", 213.743, 77.435], ["M9", 213.743, 81.435], ["M9", 207.493, 69.435], ["M9", 207.493, 73.435], ["M9", 207.493, 77.435], ["M9", 207.493, 81.435], ["M9", 313.743, 69.435], ["M9", 313.743, 73.435], ["M9", 313.743, 77.435], ["M9", 313.743, 81.435], ["M9", 307.493, 69.435], ["M9", 307.493, 73.435], ["M9", 307.493, 77.435], ["M9", 307.493, 81.435], ["M9", 413.743, 69.435], ["M9", 413.743, 73.435], ["M9", 413.743, 77.435], ["M9", 413.743, 81.435], ["M9", 407.493, 69.435], ["M9", 407.493, 73.435], ["M9", 407.493, 77.435], ["M9", 407.493, 81.435], ["M9", 63.743, 119.435], ["M9", 63.743, 123.435], ["M9", 63.743, 127.435], ["M9", 63.743, 131.435], ["M9", 57.493, 119.435], ["M9", 57.493, 123.435], ["M9", 57.493, 127.435], ["M9", 57.493, 131.435], ["M9", 163.743, 119.435], ["M9", 163.743, 123.435], ["M9", 163.743, 127.435], ["M9", 163.743, 131.435], ["M9", 157.493, 119.435], ["M9", 157.493, 123.435], ["M9", 157.493, 127.435], ["M9", 157.493, 131.435], ["M9", 263.743, 119.435], ["M9", 263.743, 123.435], ["M9", 263.743, 127.435], ["M9", 263.743, 131.435], ["M9", 257.493, 119.435], ["M9", 257.493, 123.435], ["M9", 257.493, 127.435], ["M9", 257.493, 131.435], ["M9", 363.743, 119.435], ["M9", 363.743, 123.435], ["M9", 363.743, 127.435], ["M9", 363.743, 131.435], ["M9", 357.493, 119.435], ["M9", 357.493, 123.435], ["M9", 357.493, 127.435], ["M9", 357.493, 131.435], ["M9", 463.743, 119.435], ["M9", 463.743, 123.435], ["M9", 463.743, 127.435], ["M9", 463.743, 131.435], ["M9", 457.493, 119.435], ["M9", 457.493, 123.435], ["M9", 457.493, 127.435], ["M9", 457.493, 131.435], ["M9", 13.743, 169.435], ["M9", 13.743, 173.435], ["M9", 13.743, 177.435], ["M9", 13.743, 181.435], ["M9", 7.493, 169.435], ["M9", 7.493, 173.435], ["M9", 7.493, 177.435], ["M9", 7.493, 181.435], ["M9", 113.743, 169.435], ["M9", 113.743, 173.435], ["M9", 113.743, 177.435], ["M9", 113.743, 181.435], ["M9", 107.493, 169.435], ["M9", 107.493, 173.435], ["M9", 107.493, 177.435], ["M9", 107.493, 181.435], ["M9", 213.743, 169.435], ["M9", 213.743, 173.435], ["M9", 213.743, 177.435], ["M9", 213.743, 181.435], ["M9", 207.493, 169.435], ["M9", 207.493, 173.435], ["M9", 207.493, 177.435], ["M9", 207.493, 181.435], ["M9", 313.743, 169.435], ["M9", 313.743, 173.435], ["M9", 313.743, 177.435], ["M9", 313.743, 181.435], ["M9", 307.493, 169.435], ["M9", 307.493, 173.435], ["M9", 307.493, 177.435], ["M9", 307.493, 181.435], ["M9", 413.743, 169.435], ["M9", 413.743, 173.435], ["M9", 413.743, 177.435], ["M9", 413.743, 181.435], ["M9", 407.493, 169.435], ["M9", 407.493, 173.435], ["M9", 407.493, 177.435], ["M9", 407.493, 181.435], ["M9", 63.743, 219.435], ["M9", 63.743, 223.435], ["M9", 63.743, 227.435], ["M9", 63.743, 231.435], ["M9", 57.493, 219.435], ["M9", 57.493, 223.435], ["M9", 57.493, 227.435], ["M9", 57.493, 231.435], ["M9", 163.743, 219.435], ["M9", 163.743, 223.435], ["M9", 163.743, 227.435], ["M9", 163.743, 231.435], ["M9", 157.493, 219.435], ["M9", 157.493, 223.435], ["M9", 157.493, 227.435], ["M9", 157.493, 231.435], ["M9", 263.743, 219.435], ["M9", 263.743, 223.435], ["M9", 263.743, 227.435], ["M9", 263.743, 231.435], ["M9", 257.493, 219.435], ["M9", 257.493, 223.435], ["M9", 257.493, 227.435], ["M9", 257.493, 231.435], ["M9", 363.743, 219.435], ["M9", 363.743, 223.435], ["M9", 363.743, 227.435], ["M9", 363.743, 231.435], ["M9", 357.493, 219.435], ["M9", 357.493, 223.435], ["M9", 357.493, 227.435], ["M9", 357.493, 231.435], ["M9", 463.743, 219.435], ["M9", 463.743, 223.435], ["M9", 463.743, 227.435], ["M9", 463.743, 231.435], ["M9", 457.493, 219.435], ["M9", 457.493, 223.435], ["M9", 457.493, 227.435], ["M9", 457.493, 231.435], ["M9", 13.743, 269.435], ["M9", 13.743, 273.435], ["M9", 13.743, 277.435], ["M9", 13.743, 281.435], ["M9", 7.493, 269.435], ["M9", 7.493, 273.435], ["M9", 7.493, 277.435], ["M9", 7.493, 281.435], ["M9", 113.743, 269.435], ["M9", 113.743, 273.435], ["M9", 113.743, 277.435], ["M9", 113.743, 281.435], ["M9", 107.493, 269.435], ["M9", 107.493, 273.435], ["M9", 107.493, 277.435], ["M9", 107.493, 281.435], ["M9", 213.743, 269.435], ["M9", 213.743, 273.435], ["M9", 213.743, 277.435], ["M9", 213.743, 281.435], ["M9", 207.493, 269.435], ["M9", 207.493, 273.435], ["M9", 207.493, 277.435], ["M9", 207.493, 281.435], ["M9", 313.743, 269.435], ["M9", 313.743, 273.435], ["M9", 313.743, 277.435], ["M9", 313.743, 281.435], ["M9", 307.493, 269.435], ["M9", 307.493, 273.435], ["M9", 307.493, 277.435], ["M9", 307.493, 281.435], ["M9", 413.743, 269.435], ["M9", 413.743, 273.435], ["M9", 413.743, 277.435], ["M9", 413.743, 281.435], ["M9", 407.493, 269.435], ["M9", 407.493, 273.435], ["M9", 407.493, 277.435], ["M9", 407.493, 281.435], ["M9", 63.743, 319.435], ["M9", 63.743, 323.435], ["M9", 63.743, 327.435], ["M9", 63.743, 331.435], ["M9", 57.493, 319.435], ["M9", 57.493, 323.435], ["M9", 57.493, 327.435], ["M9", 57.493, 331.435], ["M9", 163.743, 319.435], ["M9", 163.743, 323.435], ["M9", 163.743, 327.435], ["M9", 163.743, 331.435], ["M9", 157.493, 319.435], ["M9", 157.493, 323.435], ["M9", 157.493, 327.435], ["M9", 157.493, 331.435], ["M9", 263.743, 319.435], ["M9", 263.743, 323.435], ["M9", 263.743, 327.435], ["M9", 263.743, 331.435], ["M9", 257.493, 319.435], ["M9", 257.493, 323.435], ["M9", 257.493, 327.435], ["M9", 257.493, 331.435], ["M9", 363.743, 319.435], ["M9", 363.743, 323.435], ["M9", 363.743, 327.435], ["M9", 363.743, 331.435], ["M9", 357.493, 319.435], ["M9", 357.493, 323.435], ["M9", 357.493, 327.435], ["M9", 357.493, 331.435], ["M9", 463.743, 319.435], ["M9", 463.743, 323.435], ["M9", 463.743, 327.435], ["M9", 463.743, 331.435], ["M9", 457.493, 319.435], ["M9", 457.493, 323.435], ["M9", 457.493, 327.435], ["M9", 457.493, 331.435], ["M9", 13.743, 369.435], ["M9", 13.743, 373.435], ["M9", 13.743, 377.435], ["M9", 13.743, 381.435], ["M9", 7.493, 369.435], ["M9", 7.493, 373.435], ["M9", 7.493, 377.435], ["M9", 7.493, 381.435], ["M9", 113.743, 369.435], ["M9", 113.743, 373.435], ["M9", 113.743, 377.435], ["M9", 113.743, 381.435], ["M9", 107.493, 369.435], ["M9", 107.493, 373.435], ["M9", 107.493, 377.435], ["M9", 107.493, 381.435], ["M9", 213.743, 369.435], ["M9", 213.743, 373.435], ["M9", 213.743, 377.435], ["M9", 213.743, 381.435], ["M9", 207.493, 369.435], ["M9", 207.493, 373.435], ["M9", 207.493, 377.435], ["M9", 207.493, 381.435], ["M9", 313.743, 369.435], ["M9", 313.743, 373.435], ["M9", 313.743, 377.435], ["M9", 313.743, 381.435], ["M9", 307.493, 369.435], ["M9", 307.493, 373.435], ["M9", 307.493, 377.435], ["M9", 307.493, 381.435], ["M9", 413.743, 369.435], ["M9", 413.743, 373.435], ["M9", 413.743, 377.435], ["M9", 413.743, 381.435], ["M9", 407.493, 369.435], ["M9", 407.493, 373.435], ["M9", 407.493, 377.435], ["M9", 407.493, 381.435], ["M9", 63.743, 419.435], ["M9", 63.743, 423.435], ["M9", 63.743, 427.435], ["M9", 63.743, 431.435], ["M9", 57.493, 419.435], ["M9", 57.493, 423.435], ["M9", 57.493, 427.435], ["M9", 57.493, 431.435], ["M9", 163.743, 419.435], ["M9", 163.743, 423.435], ["M9", 163.743, 427.435], ["M9", 163.743, 431.435], ["M9", 157.493, 419.435], ["M9", 157.493, 423.435], ["M9", 157.493, 427.435], ["M9", 157.493, 431.435], ["M9", 263.743, 419.435], ["M9", 263.743, 423.435], ["M9", 263.743, 427.435], ["M9", 263.743, 431.435], ["M9", 257.493, 419.435], ["M9", 257.493, 423.435], ["M9", 257.493, 427.435], ["M9", 257.493, 431.435], ["M9", 363.743, 419.435], ["M9", 363.743, 423.435], ["M9", 363.743, 427.435], ["M9", 363.743, 431.435], ["M9", 357.493, 419.435], ["M9", 357.493, 423.435], ["M9", 357.493, 427.435], ["M9", 357.493, 431.435], ["M9", 463.743, 419.435], ["M9", 463.743, 423.435], ["M9", 463.743, 427.435], ["M9", 463.743, 431.435], ["M9", 457.493, 419.435], ["M9", 457.493, 423.435], ["M9", 457.493, 427.435], ["M9", 457.493, 431.435], ["M9", 13.743, 469.435], ["M9", 13.743, 473.435], ["M9", 13.743, 477.435], ["M9", 13.743, 481.435], ["M9", 7.493, 469.435], ["M9", 7.493, 473.435], ["M9", 7.493, 477.435], ["M9", 7.493, 481.435], ["M9", 113.743, 469.435], ["M9", 113.743, 473.435], ["M9", 113.743, 477.435], ["M9", 113.743, 481.435], ["M9", 107.493, 469.435], ["M9", 107.493, 473.435], ["M9", 107.493, 477.435], ["M9", 107.493, 481.435], ["M9", 213.743, 469.435], ["M9", 213.743, 473.435], ["M9", 213.743, 477.435], ["M9", 213.743, 481.435], ["M9", 207.493, 469.435], ["M9", 207.493, 473.435], ["M9", 207.493, 477.435], ["M9", 207.493, 481.435], ["M9", 313.743, 469.435], ["M9", 313.743, 473.435], ["M9", 313.743, 477.435], ["M9", 313.743, 481.435], ["M9", 307.493, 469.435], ["M9", 307.493, 473.435], ["M9", 307.493, 477.435], ["M9", 307.493, 481.435], ["M9", 413.743, 469.435], ["M9", 413.743, 473.435], ["M9", 413.743, 477.435], ["M9", 413.743, 481.435], ["M9", 407.493, 469.435], ["M9", 407.493, 473.435], ["M9", 407.493, 477.435], ["M9", 407.493, 481.435], ["M9", 63.743, 519.435], ["M9", 63.743, 523.435], ["M9", 63.743, 527.435], ["M9", 63.743, 531.435], ["M9", 57.493, 519.435], ["M9", 57.493, 523.435], ["M9", 57.493, 527.435], ["M9", 57.493, 531.435], ["M9", 163.743, 519.435], ["M9", 163.743, 523.435], ["M9", 163.743, 527.435], ["M9", 163.743, 531.435], ["M9", 157.493, 519.435], ["M9", 157.493, 523.435], ["M9", 157.493, 527.435], ["M9", 157.493, 531.435], ["M9", 263.743, 519.435], ["M9", 263.743, 523.435], ["M9", 263.743, 527.435], ["M9", 263.743, 531.435], ["M9", 257.493, 519.435], ["M9", 257.493, 523.435], ["M9", 257.493, 527.435], ["M9", 257.493, 531.435], ["M9", 363.743, 519.435], ["M9", 363.743, 523.435], ["M9", 363.743, 527.435], ["M9", 363.743, 531.435], ["M9", 357.493, 519.435], ["M9", 357.493, 523.435], ["M9", 357.493, 527.435], ["M9", 357.493, 531.435], ["M9", 463.743, 519.435], ["M9", 463.743, 523.435], ["M9", 463.743, 527.435], ["M9", 463.743, 531.435], ["M9", 457.493, 519.435], ["M9", 457.493, 523.435], ["M9", 457.493, 527.435], ["M9", 457.493, 531.435], ["M9", 13.743, 569.435], ["M9", 13.743, 573.435], ["M9", 13.743, 577.435], ["M9", 13.743, 581.435], ["M9", 7.493, 569.435], ["M9", 7.493, 573.435], ["M9", 7.493, 577.435], ["M9", 7.493, 581.435], ["M9", 113.743, 569.435], ["M9", 113.743, 573.435], ["M9", 113.743, 577.435], ["M9", 113.743, 581.435], ["M9", 107.493, 569.435], ["M9", 107.493, 573.435], ["M9", 107.493, 577.435], ["M9", 107.493, 581.435], ["M9", 213.743, 569.435], ["M9", 213.743, 573.435], ["M9", 213.743, 577.435], ["M9", 213.743, 581.435], ["M9", 207.493, 569.435], ["M9", 207.493, 573.435], ["M9", 207.493, 577.435], ["M9", 207.493, 581.435], ["M9", 313.743, 569.435], ["M9", 313.743, 573.435], ["M9", 313.743, 577.435], ["M9", 313.743, 581.435], ["M9", 307.493, 569.435], ["M9", 307.493, 573.435], ["M9", 307.493, 577.435], ["M9", 307.493, 581.435], ["M9", 413.743, 569.435], ["M9", 413.743, 573.435], ["M9", 413.743, 577.435], ["M9", 413.743, 581.435], ["M9", 407.493, 569.435], ["M9", 407.493, 573.435], ["M9", 407.493, 577.435], ["M9", 407.493, 581.435]]
# End of bump feed points
