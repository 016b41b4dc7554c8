# Shift IR workload: chains at 250 MHz, SRAMs idle
[power]
workload = "test=shift,period_ns=4.0"
mode = "shift"
# The register files are macros of the banks' layouts, not of the top's, so their power comes in
# with each bank's own run.
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Bump feed points (written by make top-bumps from flow/wmu_top/bumps.tcl; do not edit)
sources.VDD = [["M9", 21.667, 19.435], ["M9", 21.667, 23.435], ["M9", 21.667, 27.435], ["M9", 21.667, 31.435], ["M9", 15.417, 19.435], ["M9", 15.417, 23.435], ["M9", 15.417, 27.435], ["M9", 15.417, 31.435], ["M9", 121.667, 19.435], ["M9", 121.667, 23.435], ["M9", 121.667, 27.435], ["M9", 121.667, 31.435], ["M9", 115.417, 19.435], ["M9", 115.417, 23.435], ["M9", 115.417, 27.435], ["M9", 115.417, 31.435], ["M9", 221.667, 19.435], ["M9", 221.667, 23.435], ["M9", 221.667, 27.435], ["M9", 221.667, 31.435], ["M9", 215.417, 19.435], ["M9", 215.417, 23.435], ["M9", 215.417, 27.435], ["M9", 215.417, 31.435], ["M9", 321.667, 19.435], ["M9", 321.667, 23.435], ["M9", 321.667, 27.435], ["M9", 321.667, 31.435], ["M9", 315.417, 19.435], ["M9", 315.417, 23.435], ["M9", 315.417, 27.435], ["M9", 315.417, 31.435], ["M9", 421.667, 19.435], ["M9", 421.667, 23.435], ["M9", 421.667, 27.435], ["M9", 421.667, 31.435], ["M9", 415.417, 19.435], ["M9", 415.417, 23.435], ["M9", 415.417, 27.435], ["M9", 415.417, 31.435], ["M9", 71.667, 69.435], ["M9", 71.667, 73.435], ["M9", 71.667, 77.435], ["M9", 71.667, 81.435], ["M9", 65.417, 69.435], ["M9", 65.417, 73.435], ["M9", 65.417, 77.435], ["M9", 65.417, 81.435], ["M9", 171.667, 69.435], ["M9", 171.667, 73.435], ["M9", 171.667, 77.435], ["M9", 171.667, 81.435], ["M9", 165.417, 69.435], ["M9", 165.417, 73.435], ["M9", 165.417, 77.435], ["M9", 165.417, 81.435], ["M9", 271.667, 69.435], ["M9", 271.667, 73.435], ["M9", 271.667, 77.435], ["M9", 271.667, 81.435], ["M9", 265.417, 69.435], ["M9", 265.417, 73.435], ["M9", 265.417, 77.435], ["M9", 265.417, 81.435], ["M9", 371.667, 69.435], ["M9", 371.667, 73.435], ["M9", 371.667, 77.435], ["M9", 371.667, 81.435], ["M9", 365.417, 69.435], ["M9", 365.417, 73.435], ["M9", 365.417, 77.435], ["M9", 365.417, 81.435], ["M9", 471.667, 69.435], ["M9", 471.667, 73.435], ["M9", 471.667, 77.435], ["M9", 471.667, 81.435], ["M9", 465.417, 69.435], ["M9", 465.417, 73.435], ["M9", 465.417, 77.435], ["M9", 465.417, 81.435], ["M9", 21.667, 119.435], ["M9", 21.667, 123.435], ["M9", 21.667, 127.435], ["M9", 21.667, 131.435], ["M9", 15.417, 119.435], ["M9", 15.417, 123.435], ["M9", 15.417, 127.435], ["M9", 15.417, 131.435], ["M9", 121.667, 119.435], ["M9", 121.667, 123.435], ["M9", 121.667, 127.435], ["M9", 121.667, 131.435], ["M9", 115.417, 119.435], ["M9", 115.417, 123.435], ["M9", 115.417, 127.435], ["M9", 115.417, 131.435], ["M9", 221.667, 119.435], ["M9", 221.667, 123.435], ["M9", 221.667, 127.435], ["M9", 221.667, 131.435], ["M9", 215.417, 119.435], ["M9", 215.417, 123.435], ["M9", 215.417, 127.435], ["M9", 215.417, 131.435], ["M9", 321.667, 119.435], ["M9", 321.667, 123.435], ["M9", 321.667, 127.435], ["M9", 321.667, 131.435], ["M9", 315.417, 119.435], ["M9", 315.417, 123.435], ["M9", 315.417, 127.435], ["M9", 315.417, 131.435], ["M9", 421.667, 119.435], ["M9", 421.667, 123.435], ["M9", 421.667, 127.435], ["M9", 421.667, 131.435], ["M9", 415.417, 119.435], ["M9", 415.417, 123.435], ["M9", 415.417, 127.435], ["M9", 415.417, 131.435], ["M9", 71.667, 169.435], ["M9", 71.667, 173.435], ["M9", 71.667, 177.435], ["M9", 71.667, 181.435], ["M9", 65.417, 169.435], ["M9", 65.417, 173.435], ["M9", 65.417, 177.435], ["M9", 65.417, 181.435], ["M9", 171.667, 169.435], ["M9", 171.667, 173.435], ["M9", 171.667, 177.435], ["M9", 171.667, 181.435], ["M9", 165.417, 169.435], ["M9", 165.417, 173.435], ["M9", 165.417, 177.435], ["M9", 165.417, 181.435], ["M9", 271.667, 169.435], ["M9", 271.667, 173.435], ["M9", 271.667, 177.435], ["M9", 271.667, 181.435], ["M9", 265.417, 169.435], ["M9", 265.417, 173.435], ["M9", 265.417, 177.435], ["M9", 265.417, 181.435], ["M9", 371.667, 169.435], ["M9", 371.667, 173.435], ["M9", 371.667, 177.435], ["M9", 371.667, 181.435], ["M9", 365.417, 169.435], ["M9", 365.417, 173.435], ["M9", 365.417, 177.435], ["M9", 365.417, 181.435], ["M9", 471.667, 169.435], ["M9", 471.667, 173.435], ["M9", 471.667, 177.435], ["M9", 471.667, 181.435], ["M9", 465.417, 169.435], ["M9", 465.417, 173.435], ["M9", 465.417, 177.435], ["M9", 465.417, 181.435], ["M9", 21.667, 219.435], ["M9", 21.667, 223.435], ["M9", 21.667, 227.435], ["M9", 21.667, 231.435], ["M9", 15.417, 219.435], ["M9", 15.417, 223.435], ["M9", 15.417, 227.435], ["M9", 15.417, 231.435], ["M9", 121.667, 219.435], ["M9", 121.667, 223.435], ["M9", 121.667, 227.435], ["M9", 121.667, 231.435], ["M9", 115.417, 219.435], ["M9", 115.417, 223.435], ["M9", 115.417, 227.435], ["M9", 115.417, 231.435], ["M9", 221.667, 219.435], ["M9", 221.667, 223.435], ["M9", 221.667, 227.435], ["M9", 221.667, 231.435], ["M9", 215.417, 219.435], ["M9", 215.417, 223.435], ["M9", 215.417, 227.435], ["M9", 215.417, 231.435], ["M9", 321.667, 219.435], ["M9", 321.667, 223.435], ["M9", 321.667, 227.435], ["M9", 321.667, 231.435], ["M9", 315.417, 219.435], ["M9", 315.417, 223.435], ["M9", 315.417, 227.435], ["M9", 315.417, 231.435], ["M9", 421.667, 219.435], ["M9", 421.667, 223.435], ["M9", 421.667, 227.435], ["M9", 421.667, 231.435], ["M9", 415.417, 219.435], ["M9", 415.417, 223.435], ["M9", 415.417, 227.435], ["M9", 415.417, 231.435], ["M9", 71.667, 269.435], ["M9", 71.667, 273.435], ["M9", 71.667, 277.435], ["M9", 71.667, 281.435], ["M9", 65.417, 269.435], ["M9", 65.417, 273.435], ["M9", 65.417, 277.435], ["M9", 65.417, 281.435], ["M9", 171.667, 269.435], ["M9", 171.667, 273.435], ["M9", 171.667, 277.435], ["M9", 171.667, 281.435], ["M9", 165.417, 269.435], ["M9", 165.417, 273.435], ["M9", 165.417, 277.435], ["M9", 165.417, 281.435], ["M9", 271.667, 269.435], ["M9", 271.667, 273.435], ["M9", 271.667, 277.435], ["M9", 271.667, 281.435], ["M9", 265.417, 269.435], ["M9", 265.417, 273.435], ["M9", 265.417, 277.435], ["M9", 265.417, 281.435], ["M9", 371.667, 269.435], ["M9", 371.667, 273.435], ["M9", 371.667, 277.435], ["M9", 371.667, 281.435], ["M9", 365.417, 269.435], ["M9", 365.417, 273.435], ["M9", 365.417, 277.435], ["M9", 365.417, 281.435], ["M9", 471.667, 269.435], ["M9", 471.667, 273.435], ["M9", 471.667, 277.435], ["M9", 471.667, 281.435], ["M9", 465.417, 269.435], ["M9", 465.417, 273.435], ["M9", 465.417, 277.435], ["M9", 465.417, 281.435], ["M9", 21.667, 319.435], ["M9", 21.667, 323.435], ["M9", 21.667, 327.435], ["M9", 21.667, 331.435], ["M9", 15.417, 319.435], ["M9", 15.417, 323.435], ["M9", 15.417, 327.435], ["M9", 15.417, 331.435], ["M9", 121.667, 319.435], ["M9", 121.667, 323.435], ["M9", 121.667, 327.435], ["M9", 121.667, 331.435], ["M9", 115.417, 319.435], ["M9", 115.417, 323.435], ["M9", 115.417, 327.435], ["M9", 115.417, 331.435], ["M9", 221.667, 319.435], ["M9", 221.667, 323.435], ["M9", 221.667, 327.435], ["M9", 221.667, 331.435], ["M9", 215.417, 319.435], ["M9", 215.417, 323.435], ["M9", 215.417, 327.435], ["M9", 215.417, 331.435], ["M9", 321.667, 319.435], ["M9", 321.667, 323.435], ["M9", 321.667, 327.435], ["M9", 321.667, 331.435], ["M9", 315.417, 319.435], ["M9", 315.417, 323.435], ["M9", 315.417, 327.435], ["M9", 315.417, 331.435], ["M9", 421.667, 319.435], ["M9", 421.667, 323.435], ["M9", 421.667, 327.435], ["M9", 421.667, 331.435], ["M9", 415.417, 319.435], ["M9", 415.417, 323.435], ["M9", 415.417, 327.435], ["M9", 415.417, 331.435], ["M9", 71.667, 369.435], ["M9", 71.667, 373.435], ["M9", 71.667, 377.435], ["M9", 71.667, 381.435], ["M9", 65.417, 369.435], ["M9", 65.417, 373.435], ["M9", 65.417, 377.435], ["M9", 65.417, 381.435], ["M9", 171.667, 369.435], ["M9", 171.667, 373.435], ["M9", 171.667, 377.435], ["M9", 171.667, 381.435], ["M9", 165.417, 369.435], ["M9", 165.417, 373.435], ["M9", 165.417, 377.435], ["M9", 165.417, 381.435], ["M9", 271.667, 369.435], ["M9", 271.667, 373.435], ["M9", 271.667, 377.435], ["M9", 271.667, 381.435], ["M9", 265.417, 369.435], ["M9", 265.417, 373.435], ["M9", 265.417, 377.435], ["M9", 265.417, 381.435], ["M9", 371.667, 369.435], ["M9", 371.667, 373.435], ["M9", 371.667, 377.435], ["M9", 371.667, 381.435], ["M9", 365.417, 369.435], ["M9", 365.417, 373.435], ["M9", 365.417, 377.435], ["M9", 365.417, 381.435], ["M9", 471.667, 369.435], ["M9", 471.667, 373.435], ["M9", 471.667, 377.435], ["M9", 471.667, 381.435], ["M9", 465.417, 369.435], ["M9", 465.417, 373.435], ["M9", 465.417, 377.435], ["M9", 465.417, 381.435], ["M9", 21.667, 419.435], ["M9", 21.667, 423.435], ["M9", 21.667, 427.435], ["M9", 21.667, 431.435], ["M9", 15.417, 419.435], ["M9", 15.417, 423.435], ["M9", 15.417, 427.435], ["M9", 15.417, 431.435], ["M9", 121.667, 419.435], ["M9", 121.667, 423.435], ["M9", 121.667, 427.435], ["M9", 121.667, 431.435], ["M9", 115.417, 419.435], ["M9", 115.417, 423.435], ["M9", 115.417, 427.435], ["M9", 115.417, 431.435], ["M9", 221.667, 419.435], ["M9", 221.667, 423.435], ["M9", 221.667, 427.435], ["M9", 221.667, 431.435], ["M9", 215.417, 419.435], ["M9", 215.417, 423.435], ["M9", 215.417, 427.435], ["M9", 215.417, 431.435], ["M9", 321.667, 419.435], ["M9", 321.667, 423.435], ["M9", 321.667, 427.435], ["M9", 321.667, 431.435], ["M9", 315.417, 419.435], ["M9", 315.417, 423.435], ["M9", 315.417, 427.435], ["M9", 315.417, 431.435], ["M9", 421.667, 419.435], ["M9", 421.667, 423.435], ["M9", 421.667, 427.435], ["M9", 421.667, 431.435], ["M9", 415.417, 419.435], ["M9", 415.417, 423.435], ["M9", 415.417, 427.435], ["M9", 415.417, 431.435], ["M9", 71.667, 469.435], ["M9", 71.667, 473.435], ["M9", 71.667, 477.435], ["M9", 71.667, 481.435], ["M9", 65.417, 469.435], ["M9", 65.417, 473.435], ["M9", 65.417, 477.435], ["M9", 65.417, 481.435], ["M9", 171.667, 469.435], ["M9", 171.667, 473.435], ["M9", 171.667, 477.435], ["M9", 171.667, 481.435], ["M9", 165.417, 469.435], ["M9", 165.417, 473.435], ["M9", 165.417, 477.435], ["M9", 165.417, 481.435], ["M9", 271.667, 469.435], ["M9", 271.667, 473.435], ["M9", 271.667, 477.435], ["M9", 271.667, 481.435], ["M9", 265.417, 469.435], ["M9", 265.417, 473.435], ["M9", 265.417, 477.435], ["M9", 265.417, 481.435], ["M9", 371.667, 469.435], ["M9", 371.667, 473.435], ["M9", 371.667, 477.435], ["M9", 371.667, 481.435], ["M9", 365.417, 469.435], ["M9", 365.417, 473.435], ["M9", 365.417, 477.435], ["M9", 365.417, 481.435], ["M9", 471.667, 469.435], ["M9", 471.667, 473.435], ["M9", 471.667, 477.435], ["M9", 471.667, 481.435], ["M9", 465.417, 469.435], ["M9", 465.417, 473.435], ["M9", 465.417, 477.435], ["M9", 465.417, 481.435], ["M9", 21.667, 519.435], ["M9", 21.667, 523.435], ["M9", 21.667, 527.435], ["M9", 21.667, 531.435], ["M9", 15.417, 519.435], ["M9", 15.417, 523.435], ["M9", 15.417, 527.435], ["M9", 15.417, 531.435], ["M9", 121.667, 519.435], ["M9", 121.667, 523.435], ["M9", 121.667, 527.435], ["M9", 121.667, 531.435], ["M9", 115.417, 519.435], ["M9", 115.417, 523.435], ["M9", 115.417, 527.435], ["M9", 115.417, 531.435], ["M9", 221.667, 519.435], ["M9", 221.667, 523.435], ["M9", 221.667, 527.435], ["M9", 221.667, 531.435], ["M9", 215.417, 519.435], ["M9", 215.417, 523.435], ["M9", 215.417, 527.435], ["M9", 215.417, 531.435], ["M9", 321.667, 519.435], ["M9", 321.667, 523.435], ["M9", 321.667, 527.435], ["M9", 321.667, 531.435], ["M9", 315.417, 519.435], ["M9", 315.417, 523.435], ["M9", 315.417, 527.435], ["M9", 315.417, 531.435], ["M9", 421.667, 519.435], ["M9", 421.667, 523.435], ["M9", 421.667, 527.435], ["M9", 421.667, 531.435], ["M9", 415.417, 519.435], ["M9", 415.417, 523.435], ["M9", 415.417, 527.435], ["M9", 415.417, 531.435], ["M9", 71.667, 569.435], ["M9", 71.667, 573.435], ["M9", 71.667, 577.435], ["M9", 71.667, 581.435], ["M9", 65.417, 569.435], ["M9", 65.417, 573.435], ["M9", 65.417, 577.435], ["M9", 65.417, 581.435], ["M9", 171.667, 569.435], ["M9", 171.667, 573.435], ["M9", 171.667, 577.435], ["M9", 171.667, 581.435], ["M9", 165.417, 569.435], ["M9", 165.417, 573.435], ["M9", 165.417, 577.435], ["M9", 165.417, 581.435], ["M9", 271.667, 569.435], ["M9", 271.667, 573.435], ["M9", 271.667, 577.435], ["M9", 271.667, 581.435], ["M9", 265.417, 569.435], ["M9", 265.417, 573.435], ["M9", 265.417, 577.435], ["M9", 265.417, 581.435], ["M9", 371.667, 569.435], ["M9", 371.667, 573.435], ["M9", 371.667, 577.435], ["M9", 371.667, 581.435], ["M9", 365.417, 569.435], ["M9", 365.417, 573.435], ["M9", 365.417, 577.435], ["M9", 365.417, 581.435], ["M9", 471.667, 569.435], ["M9", 471.667, 573.435], ["M9", 471.667, 577.435], ["M9", 471.667, 581.435], ["M9", 465.417, 569.435], ["M9", 465.417, 573.435], ["M9", 465.417, 577.435], ["M9", 465.417, 581.435]]
sources.VSS = [["M9", 68.542, 19.435], ["M9", 68.542, 23.435], ["M9", 68.542, 27.435], ["M9", 68.542, 31.435], ["M9", 62.292, 19.435], ["M9", 62.292, 23.435], ["M9", 62.292, 27.435], ["M9", 62.292, 31.435], ["M9", 168.542, 19.435], ["M9", 168.542, 23.435], ["M9", 168.542, 27.435], ["M9", 168.542, 31.435], ["M9", 162.292, 19.435], ["M9", 162.292, 23.435], ["M9", 162.292, 27.435], ["M9", 162.292, 31.435], ["M9", 268.542, 19.435], ["M9", 268.542, 23.435], ["M9", 268.542, 27.435], ["M9", 268.542, 31.435], ["M9", 262.292, 19.435], ["M9", 262.292, 23.435], ["M9", 262.292, 27.435], ["M9", 262.292, 31.435], ["M9", 368.542, 19.435], ["M9", 368.542, 23.435], ["M9", 368.542, 27.435], ["M9", 368.542, 31.435], ["M9", 362.292, 19.435], ["M9", 362.292, 23.435], ["M9", 362.292, 27.435], ["M9", 362.292, 31.435], ["M9", 468.542, 19.435], ["M9", 468.542, 23.435], ["M9", 468.542, 27.435], ["M9", 468.542, 31.435], ["M9", 462.292, 19.435], ["M9", 462.292, 23.435], ["M9", 462.292, 27.435], ["M9", 462.292, 31.435], ["M9", 18.542, 69.435], ["M9", 18.542, 73.435], ["M9", 18.542, 77.435], ["M9", 18.542, 81.435], ["M9", 12.292, 69.435], ["M9", 12.292, 73.435], ["M9", 12.292, 77.435], ["M9", 12.292, 81.435], ["M9", 118.542, 69.435], ["M9", 118.542, 73.435], ["M9", 118.542, 77.435], ["M9", 118.542, 81.435], ["M9", 112.292, 69.435], ["M9", 112.292, 73.435], ["M9", 112.292, 77.435], ["M9", 112.292, 81.435], ["M9", 218.542, 69.435], ["M9", 218.542, 73.435], ["M9", 218.542, 77.435], ["M9", 218.542, 81.435], ["M9", 212.292, 69.435], ["M9", 212.292, 73.435], ["M9", 212.292, 77.435], ["M9", 212.292, 81.435], ["M9", 318.542, 69.435], ["M9", 318.542, 73.435], ["M9", 318.542, 77.435], ["M9", 318.542, 81.435], ["M9", 312.292, 69.435], ["M9", 312.292, 73.435], ["M9", 312.292, 77.435], ["M9", 312.292, 81.435], ["M9", 418.542, 69.435], ["M9", 418.542, 73.435], ["M9", 418.542, 77.435], ["M9", 418.542, 81.435], ["M9", 412.292, 69.435], ["M9", 412.292, 73.435], ["M9", 412.292, 77.435], ["M9", 412.292, 81.435], ["M9", 68.542, 119.435], ["M9", 68.542, 123.435], ["M9", 68.542, 127.435], ["M9", 68.542, 131.435], ["M9", 62.292, 119.435], ["M9", 62.292, 123.435], ["M9", 62.292, 127.435], ["M9", 62.292, 131.435], ["M9", 168.542, 119.435], ["M9", 168.542, 123.435], ["M9", 168.542, 127.435], ["M9", 168.542, 131.435], ["M9", 162.292, 119.435], ["M9", 162.292, 123.435], ["M9", 162.292, 127.435], ["M9", 162.292, 131.435], ["M9", 268.542, 119.435], ["M9", 268.542, 123.435], ["M9", 268.542, 127.435], ["M9", 268.542, 131.435], ["M9", 262.292, 119.435], ["M9", 262.292, 123.435], ["M9", 262.292, 127.435], ["M9", 262.292, 131.435], ["M9", 368.542, 119.435], ["M9", 368.542, 123.435], ["M9", 368.542, 127.435], ["M9", 368.542, 131.435], ["M9", 362.292, 119.435], ["M9", 362.292, 123.435], ["M9", 362.292, 127.435], ["M9", 362.292, 131.435], ["M9", 468.542, 119.435], ["M9", 468.542, 123.435], ["M9", 468.542, 127.435], ["M9", 468.542, 131.435], ["M9", 462.292, 119.435], ["M9", 462.292, 123.435], ["M9", 462.292, 127.435], ["M9", 462.292, 131.435], ["M9", 18.542, 169.435], ["M9", 18.542, 173.435], ["M9", 18.542, 177.435], ["M9", 18.542, 181.435], ["M9", 12.292, 169.435], ["M9", 12.292, 173.435], ["M9", 12.292, 177.435], ["M9", 12.292, 181.435], ["M9", 118.542, 169.435], ["M9", 118.542, 173.435], ["M9", 118.542, 177.435], ["M9", 118.542, 181.435], ["M9", 112.292, 169.435], ["M9", 112.292, 173.435], ["M9", 112.292, 177.435], ["M9", 112.292, 181.435], ["M9", 218.542, 169.435], ["M9", 218.542, 173.435], ["M9", 218.542, 177.435], ["M9", 218.542, 181.435], ["M9", 212.292, 169.435], ["M9", 212.292, 173.435], ["M9", 212.292, 177.435], ["M9", 212.292, 181.435], ["M9", 318.542, 169.435], ["M9", 318.542, 173.435], ["M9", 318.542, 177.435], ["M9", 318.542, 181.435], ["M9", 312.292, 169.435], ["M9", 312.292, 173.435], ["M9", 312.292, 177.435], ["M9", 312.292, 181.435], ["M9", 418.542, 169.435], ["M9", 418.542, 173.435], ["M9", 418.542, 177.435], ["M9", 418.542, 181.435], ["M9", 412.292, 169.435], ["M9", 412.292, 173.435], ["M9", 412.292, 177.435], ["M9", 412.292, 181.435], ["M9", 68.542, 219.435], ["M9", 68.542, 223.435], ["M9", 68.542, 227.435], ["M9", 68.542, 231.435], ["M9", 62.292, 219.435], ["M9", 62.292, 223.435], ["M9", 62.292, 227.435], ["M9", 62.292, 231.435], ["M9", 168.542, 219.435], ["M9", 168.542, 223.435], ["M9", 168.542, 227.435], ["M9", 168.542, 231.435], ["M9", 162.292, 219.435], ["M9", 162.292, 223.435], ["M9", 162.292, 227.435], ["M9", 162.292, 231.435], ["M9", 268.542, 219.435], ["M9", 268.542, 223.435], ["M9", 268.542, 227.435], ["M9", 268.542, 231.435], ["M9", 262.292, 219.435], ["M9", 262.292, 223.435], ["M9", 262.292, 227.435], ["M9", 262.292, 231.435], ["M9", 368.542, 219.435], ["M9", 368.542, 223.435], ["M9", 368.542, 227.435], ["M9", 368.542, 231.435], ["M9", 362.292, 219.435], ["M9", 362.292, 223.435], ["M9", 362.292, 227.435], ["M9", 362.292, 231.435], ["M9", 468.542, 219.435], ["M9", 468.542, 223.435], ["M9", 468.542, 227.435], ["M9", 468.542, 231.435], ["M9", 462.292, 219.435], ["M9", 462.292, 223.435], ["M9", 462.292, 227.435], ["M9", 462.292, 231.435], ["M9", 18.542, 269.435], ["M9", 18.542, 273.435], ["M9", 18.542, 277.435], ["M9", 18.542, 281.435], ["M9", 12.292, 269.435], ["M9", 12.292, 273.435], ["M9", 12.292, 277.435], ["M9", 12.292, 281.435], ["M9", 118.542, 269.435], ["M9", 118.542, 273.435], ["M9", 118.542, 277.435], ["M9", 118.542, 281.435], ["M9", 112.292, 269.435], ["M9", 112.292, 273.435], ["M9", 112.292, 277.435], ["M9", 112.292, 281.435], ["M9", 218.542, 269.435], ["M9", 218.542, 273.435], ["M9", 218.542, 277.435], ["M9", 218.542, 281.435], ["M9", 212.292, 269.435], ["M9", 212.292, 273.435], ["M9", 212.292, 277.435], ["M9", 212.292, 281.435], ["M9", 318.542, 269.435], ["M9", 318.542, 273.435], ["M9", 318.542, 277.435], ["M9", 318.542, 281.435], ["M9", 312.292, 269.435], ["M9", 312.292, 273.435], ["M9", 312.292, 277.435], ["M9", 312.292, 281.435], ["M9", 418.542, 269.435], ["M9", 418.542, 273.435], ["M9", 418.542, 277.435], ["M9", 418.542, 281.435], ["M9", 412.292, 269.435], ["M9", 412.292, 273.435], ["M9", 412.292, 277.435], ["M9", 412.292, 281.435], ["M9", 68.542, 319.435], ["M9", 68.542, 323.435], ["M9", 68.542, 327.435], ["M9", 68.542, 331.435], ["M9", 62.292, 319.435], ["M9", 62.292, 323.435], ["M9", 62.292, 327.435], ["M9", 62.292, 331.435], ["M9", 168.542, 319.435], ["M9", 168.542, 323.435], ["M9", 168.542, 327.435], ["M9", 168.542, 331.435], ["M9", 162.292, 319.435], ["M9", 162.292, 323.435], ["M9", 162.292, 327.435], ["M9", 162.292, 331.435], ["M9", 268.542, 319.435], ["M9", 268.542, 323.435], ["M9", 268.542, 327.435], ["M9", 268.542, 331.435], ["M9", 262.292, 319.435], ["M9", 262.292, 323.435], ["M9", 262.292, 327.435], ["M9", 262.292, 331.435], ["M9", 368.542, 319.435], ["M9", 368.542, 323.435], ["M9", 368.542, 327.435], ["M9", 368.542, 331.435], ["M9", 362.292, 319.435], ["M9", 362.292, 323.435], ["M9", 362.292, 327.435], ["M9", 362.292, 331.435], ["M9", 468.542, 319.435], ["M9", 468.542, 323.435], ["M9", 468.542, 327.435], ["M9", 468.542, 331.435], ["M9", 462.292, 319.435], ["M9", 462.292, 323.435], ["M9", 462.292, 327.435], ["M9", 462.292, 331.435], ["M9", 18.542, 369.435], ["M9", 18.542, 373.435], ["M9", 18.542, 377.435], ["M9", 18.542, 381.435], ["M9", 12.292, 369.435], ["M9", 12.292, 373.435], ["M9", 12.292, 377.435], ["M9", 12.292, 381.435], ["M9", 118.542, 369.435], ["M9", 118.542, 373.435], ["M9", 118.542, 377.435], ["M9", 118.542, 381.435], ["M9", 112.292, 369.435], ["M9", 112.292, 373.435], ["M9", 112.292, 377.435], ["M9", 112.292, 381.435], ["M9", 218.542, 369.435], ["M9", 218.542, 373.435], ["M9", 218.542, 377.435], ["M9", 218.542, 381.435], ["M9", 212.292, 369.435], ["M9", 212.292, 373.435], ["M9", 212.292, 377.435], ["M9", 212.292, 381.435], ["M9", 318.542, 369.435], ["M9", 318.542, 373.435], ["M9", 318.542, 377.435], ["M9", 318.542, 381.435], ["M9", 312.292, 369.435], ["M9", 312.292, 373.435], ["M9", 312.292, 377.435], ["M9", 312.292, 381.435], ["M9", 418.542, 369.435], ["M9", 418.542, 373.435], ["M9", 418.542, 377.435], ["M9", 418.542, 381.435], ["M9", 412.292, 369.435], ["M9", 412.292, 373.435], ["M9", 412.292, 377.435], ["M9", 412.292, 381.435], ["M9", 68.542, 419.435], ["M9", 68.542, 423.435], ["M9", 68.542, 427.435], ["M9", 68.542, 431.435], ["M9", 62.292, 419.435], ["M9", 62.292, 423.435], ["M9", 62.292, 427.435], ["M9", 62.292, 431.435], ["M9", 168.542, 419.435], ["M9", 168.542, 423.435], ["M9", 168.542, 427.435], ["M9", 168.542, 431.435], ["M9", 162.292, 419.435], ["M9", 162.292, 423.435], ["M9", 162.292, 427.435], ["M9", 162.292, 431.435], ["M9", 268.542, 419.435], ["M9", 268.542, 423.435], ["M9", 268.542, 427.435], ["M9", 268.542, 431.435], ["M9", 262.292, 419.435], ["M9", 262.292, 423.435], ["M9", 262.292, 427.435], ["M9", 262.292, 431.435], ["M9", 368.542, 419.435], ["M9", 368.542, 423.435], ["M9", 368.542, 427.435], ["M9", 368.542, 431.435], ["M9", 362.292, 419.435], ["M9", 362.292, 423.435], ["M9", 362.292, 427.435], ["M9", 362.292, 431.435], ["M9", 468.542, 419.435], ["M9", 468.542, 423.435], ["M9", 468.542, 427.435], ["M9", 468.542, 431.435], ["M9", 462.292, 419.435], ["M9", 462.292, 423.435], ["M9", 462.292, 427.435], ["M9", 462.292, 431.435], ["M9", 18.542, 469.435], ["M9", 18.542, 473.435], ["M9", 18.542, 477.435], ["M9", 18.542, 481.435], ["M9", 12.292, 469.435], ["M9", 12.292, 473.435], ["M9", 12.292, 477.435], ["M9", 12.292, 481.435], ["M9", 118.542, 469.435], ["M9", 118.542, 473.435], ["M9", 118.542, 477.435], ["M9", 118.542, 481.435], ["M9", 112.292, 469.435], ["M9", 112.292, 473.435], ["M9", 112.292, 477.435], ["M9", 112.292, 481.435], ["M9", 218.542, 469.435], ["M9", 218.542, 473.435], ["M9", 218.542, 477.435], ["M9", 218.542, 481.435], ["M9", 212.292, 469.435], ["M9", 212.292, 473.435], ["M9", 212.292, 477.435], ["M9", 212.292, 481.435], ["M9", 318.542, 469.435], ["M9", 318.542, 473.435], ["M9", 318.542, 477.435], ["M9", 318.542, 481.435], ["M9", 312.292, 469.435], ["M9", 312.292, 473.435], ["M9", 312.292, 477.435], ["M9", 312.292, 481.435], ["M9", 418.542, 469.435], ["M9", 418.542, 473.435], ["M9", 418.542, 477.435], ["M9", 418.542, 481.435], ["M9", 412.292, 469.435], ["M9", 412.292, 473.435], ["M9", 412.292, 477.435], ["M9", 412.292, 481.435], ["M9", 68.542, 519.435], ["M9", 68.542, 523.435], ["M9", 68.542, 527.435], ["M9", 68.542, 531.435], ["M9", 62.292, 519.435], ["M9", 62.292, 523.435], ["M9", 62.292, 527.435], ["M9", 62.292, 531.435], ["M9", 168.542, 519.435], ["M9", 168.542, 523.435], ["M9", 168.542, 527.435], ["M9", 168.542, 531.435], ["M9", 162.292, 519.435], ["M9", 162.292, 523.435], ["M9", 162.292, 527.435], ["M9", 162.292, 531.435], ["M9", 268.542, 519.435], ["M9", 268.542, 523.435], ["M9", 268.542, 527.435], ["M9", 268.542, 531.435], ["M9", 262.292, 519.435], ["M9", 262.292, 523.435], ["M9", 262.292, 527.435], ["M9", 262.292, 531.435], ["M9", 368.542, 519.435], ["M9", 368.542, 523.435], ["M9", 368.542, 527.435], ["M9", 368.542, 531.435], ["M9", 362.292, 519.435], ["M9", 362.292, 523.435], ["M9", 362.292, 527.435], ["M9", 362.292, 531.435], ["M9", 468.542, 519.435], ["M9", 468.542, 523.435], ["M9", 468.542, 527.435], ["M9", 468.542, 531.435], ["M9", 462.292, 519.435], ["M9", 462.292, 523.435], ["M9", 462.292, 527.435], ["M9", 462.292, 531.435], ["M9", 18.542, 569.435], ["M9", 18.542, 573.435], ["M9", 18.542, 577.435], ["M9", 18.542, 581.435], ["M9", 12.292, 569.435], ["M9", 12.292, 573.435], ["M9", 12.292, 577.435], ["M9", 12.292, 581.435], ["M9", 118.542, 569.435], ["M9", 118.542, 573.435], ["M9", 118.542, 577.435], ["M9", 118.542, 581.435], ["M9", 112.292, 569.435], ["M9", 112.292, 573.435], ["M9", 112.292, 577.435], ["M9", 112.292, 581.435], ["M9", 218.542, 569.435], ["M9", 218.542, 573.435], ["M9", 218.542, 577.435], ["M9", 218.542, 581.435], ["M9", 212.292, 569.435], ["M9", 212.292, 573.435], ["M9", 212.292, 577.435], ["M9", 212.292, 581.435], ["M9", 318.542, 569.435], ["M9", 318.542, 573.435], ["M9", 318.542, 577.435], ["M9", 318.542, 581.435], ["M9", 312.292, 569.435], ["M9", 312.292, 573.435], ["M9", 312.292, 577.435], ["M9", 312.292, 581.435], ["M9", 418.542, 569.435], ["M9", 418.542, 573.435], ["M9", 418.542, 577.435], ["M9", 418.542, 581.435], ["M9", 412.292, 569.435], ["M9", 412.292, 573.435], ["M9", 412.292, 577.435], ["M9", 412.292, 581.435]]
# End of bump feed points
