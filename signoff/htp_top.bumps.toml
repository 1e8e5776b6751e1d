[power]
sources.VDD = [
  ["M9", 18.170, 15.390],
  ["M9", 18.170, 19.390],
  ["M9", 18.170, 23.390],
  ["M9", 18.170, 27.390],
  ["M9", 18.170, 115.390],
  ["M9", 18.170, 119.390],
  ["M9", 18.170, 123.390],
  ["M9", 18.170, 127.390],
  ["M9", 68.170, 65.390],
  ["M9", 68.170, 69.390],
  ["M9", 68.170, 73.390],
  ["M9", 68.170, 77.390],
  ["M9", 68.170, 165.390],
  ["M9", 68.170, 169.390],
  ["M9", 68.170, 173.390],
  ["M9", 68.170, 177.390],
  ["M9", 118.170, 15.390],
  ["M9", 118.170, 19.390],
  ["M9", 118.170, 23.390],
  ["M9", 118.170, 27.390],
  ["M9", 118.170, 115.390],
  ["M9", 118.170, 119.390],
  ["M9", 118.170, 123.390],
  ["M9", 118.170, 127.390],
  ["M9", 168.170, 65.390],
  ["M9", 168.170, 69.390],
  ["M9", 168.170, 73.390],
  ["M9", 168.170, 77.390],
  ["M9", 168.170, 165.390],
  ["M9", 168.170, 169.390],
  ["M9", 168.170, 173.390],
  ["M9", 168.170, 177.390],
  ["M9", 218.170, 15.390],
  ["M9", 218.170, 19.390],
  ["M9", 218.170, 23.390],
  ["M9", 218.170, 27.390],
  ["M9", 218.170, 115.390],
  ["M9", 218.170, 119.390],
  ["M9", 218.170, 123.390],
  ["M9", 218.170, 127.390],
  ["M9", 268.170, 65.390],
  ["M9", 268.170, 69.390],
  ["M9", 268.170, 73.390],
  ["M9", 268.170, 77.390],
  ["M9", 268.170, 165.390],
  ["M9", 268.170, 169.390],
  ["M9", 268.170, 173.390],
  ["M9", 268.170, 177.390],
  ["M9", 318.170, 15.390],
  ["M9", 318.170, 19.390],
  ["M9", 318.170, 23.390],
  ["M9", 318.170, 27.390],
  ["M9", 318.170, 115.390],
  ["M9", 318.170, 119.390],
  ["M9", 318.170, 123.390],
  ["M9", 318.170, 127.390],
  ["M9", 368.170, 65.390],
  ["M9", 368.170, 69.390],
  ["M9", 368.170, 73.390],
  ["M9", 368.170, 77.390],
  ["M9", 368.170, 165.390],
  ["M9", 368.170, 169.390],
  ["M9", 368.170, 173.390],
  ["M9", 368.170, 177.390],
  ["M9", 418.170, 15.390],
  ["M9", 418.170, 19.390],
  ["M9", 418.170, 23.390],
  ["M9", 418.170, 27.390],
  ["M9", 418.170, 115.390],
  ["M9", 418.170, 119.390],
  ["M9", 418.170, 123.390],
  ["M9", 418.170, 127.390],
  ["M9", 468.170, 65.390],
  ["M9", 468.170, 69.390],
  ["M9", 468.170, 73.390],
  ["M9", 468.170, 77.390],
  ["M9", 468.170, 165.390],
  ["M9", 468.170, 169.390],
  ["M9", 468.170, 173.390],
  ["M9", 468.170, 177.390],
  ["M9", 518.170, 15.390],
  ["M9", 518.170, 19.390],
  ["M9", 518.170, 23.390],
  ["M9", 518.170, 27.390],
  ["M9", 518.170, 115.390],
  ["M9", 518.170, 119.390],
  ["M9", 518.170, 123.390],
  ["M9", 518.170, 127.390],
  ["M9", 568.170, 65.390],
  ["M9", 568.170, 69.390],
  ["M9", 568.170, 73.390],
  ["M9", 568.170, 77.390],
  ["M9", 568.170, 165.390],
  ["M9", 568.170, 169.390],
  ["M9", 568.170, 173.390],
  ["M9", 568.170, 177.390],
]
sources.VSS = [
  ["M9", 10.170, 65.390],
  ["M9", 10.170, 69.390],
  ["M9", 10.170, 73.390],
  ["M9", 10.170, 77.390],
  ["M9", 10.170, 165.390],
  ["M9", 10.170, 169.390],
  ["M9", 10.170, 173.390],
  ["M9", 10.170, 177.390],
  ["M9", 60.170, 15.390],
  ["M9", 60.170, 19.390],
  ["M9", 60.170, 23.390],
  ["M9", 60.170, 27.390],
  ["M9", 60.170, 115.390],
  ["M9", 60.170, 119.390],
  ["M9", 60.170, 123.390],
  ["M9", 60.170, 127.390],
  ["M9", 110.170, 65.390],
  ["M9", 110.170, 69.390],
  ["M9", 110.170, 73.390],
  ["M9", 110.170, 77.390],
  ["M9", 110.170, 165.390],
  ["M9", 110.170, 169.390],
  ["M9", 110.170, 173.390],
  ["M9", 110.170, 177.390],
  ["M9", 160.170, 15.390],
  ["M9", 160.170, 19.390],
  ["M9", 160.170, 23.390],
  ["M9", 160.170, 27.390],
  ["M9", 160.170, 115.390],
  ["M9", 160.170, 119.390],
  ["M9", 160.170, 123.390],
  ["M9", 160.170, 127.390],
  ["M9", 210.170, 65.390],
  ["M9", 210.170, 69.390],
  ["M9", 210.170, 73.390],
  ["M9", 210.170, 77.390],
  ["M9", 210.170, 165.390],
  ["M9", 210.170, 169.390],
  ["M9", 210.170, 173.390],
  ["M9", 210.170, 177.390],
  ["M9", 260.170, 15.390],
  ["M9", 260.170, 19.390],
  ["M9", 260.170, 23.390],
  ["M9", 260.170, 27.390],
  ["M9", 260.170, 115.390],
  ["M9", 260.170, 119.390],
  ["M9", 260.170, 123.390],
  ["M9", 260.170, 127.390],
  ["M9", 310.170, 65.390],
  ["M9", 310.170, 69.390],
  ["M9", 310.170, 73.390],
  ["M9", 310.170, 77.390],
  ["M9", 310.170, 165.390],
  ["M9", 310.170, 169.390],
  ["M9", 310.170, 173.390],
  ["M9", 310.170, 177.390],
  ["M9", 360.170, 15.390],
  ["M9", 360.170, 19.390],
  ["M9", 360.170, 23.390],
  ["M9", 360.170, 27.390],
  ["M9", 360.170, 115.390],
  ["M9", 360.170, 119.390],
  ["M9", 360.170, 123.390],
  ["M9", 360.170, 127.390],
  ["M9", 410.170, 65.390],
  ["M9", 410.170, 69.390],
  ["M9", 410.170, 73.390],
  ["M9", 410.170, 77.390],
  ["M9", 410.170, 165.390],
  ["M9", 410.170, 169.390],
  ["M9", 410.170, 173.390],
  ["M9", 410.170, 177.390],
  ["M9", 460.170, 15.390],
  ["M9", 460.170, 19.390],
  ["M9", 460.170, 23.390],
  ["M9", 460.170, 27.390],
  ["M9", 460.170, 115.390],
  ["M9", 460.170, 119.390],
  ["M9", 460.170, 123.390],
  ["M9", 460.170, 127.390],
  ["M9", 510.170, 65.390],
  ["M9", 510.170, 69.390],
  ["M9", 510.170, 73.390],
  ["M9", 510.170, 77.390],
  ["M9", 510.170, 165.390],
  ["M9", 510.170, 169.390],
  ["M9", 510.170, 173.390],
  ["M9", 510.170, 177.390],
  ["M9", 560.170, 15.390],
  ["M9", 560.170, 19.390],
  ["M9", 560.170, 23.390],
  ["M9", 560.170, 27.390],
  ["M9", 560.170, 115.390],
  ["M9", 560.170, 119.390],
  ["M9", 560.170, 123.390],
  ["M9", 560.170, 127.390],
]
