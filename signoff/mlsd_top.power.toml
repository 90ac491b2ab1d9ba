# Bump feed points of the top's power grid, written by flow/pdn_top.tcl
[power]
sources.VDD = [["M9", 23.120, 14.992], ["M9", 23.120, 18.992], ["M9", 23.120, 22.992], ["M9", 23.120, 26.992], ["M9", 15.120, 14.992], ["M9", 15.120, 18.992], ["M9", 15.120, 22.992], ["M9", 15.120, 26.992], ["M9", 23.120, 98.960], ["M9", 23.120, 102.960], ["M9", 23.120, 106.960], ["M9", 23.120, 110.960], ["M9", 15.120, 98.960], ["M9", 15.120, 102.960], ["M9", 15.120, 106.960], ["M9", 15.120, 110.960], ["M9", 23.120, 182.928], ["M9", 23.120, 186.928], ["M9", 23.120, 190.928], ["M9", 23.120, 194.928], ["M9", 15.120, 182.928], ["M9", 15.120, 186.928], ["M9", 15.120, 190.928], ["M9", 15.120, 194.928], ["M9", 63.120, 56.976], ["M9", 63.120, 60.976], ["M9", 63.120, 64.976], ["M9", 63.120, 68.976], ["M9", 55.120, 56.976], ["M9", 55.120, 60.976], ["M9", 55.120, 64.976], ["M9", 55.120, 68.976], ["M9", 63.120, 140.944], ["M9", 63.120, 144.944], ["M9", 63.120, 148.944], ["M9", 63.120, 152.944], ["M9", 55.120, 140.944], ["M9", 55.120, 144.944], ["M9", 55.120, 148.944], ["M9", 55.120, 152.944], ["M9", 103.120, 14.992], ["M9", 103.120, 18.992], ["M9", 103.120, 22.992], ["M9", 103.120, 26.992], ["M9", 95.120, 14.992], ["M9", 95.120, 18.992], ["M9", 95.120, 22.992], ["M9", 95.120, 26.992], ["M9", 87.120, 14.992], ["M9", 87.120, 18.992], ["M9", 87.120, 22.992], ["M9", 87.120, 26.992], ["M9", 103.120, 98.960], ["M9", 103.120, 102.960], ["M9", 103.120, 106.960], ["M9", 103.120, 110.960], ["M9", 95.120, 98.960], ["M9", 95.120, 102.960], ["M9", 95.120, 106.960], ["M9", 95.120, 110.960], ["M9", 87.120, 98.960], ["M9", 87.120, 102.960], ["M9", 87.120, 106.960], ["M9", 87.120, 110.960], ["M9", 103.120, 182.928], ["M9", 103.120, 186.928], ["M9", 103.120, 190.928], ["M9", 103.120, 194.928], ["M9", 95.120, 182.928], ["M9", 95.120, 186.928], ["M9", 95.120, 190.928], ["M9", 95.120, 194.928], ["M9", 87.120, 182.928], ["M9", 87.120, 186.928], ["M9", 87.120, 190.928], ["M9", 87.120, 194.928], ["M9", 135.120, 56.976], ["M9", 135.120, 60.976], ["M9", 135.120, 64.976], ["M9", 135.120, 68.976], ["M9", 127.120, 56.976], ["M9", 127.120, 60.976], ["M9", 127.120, 64.976], ["M9", 127.120, 68.976], ["M9", 135.120, 140.944], ["M9", 135.120, 144.944], ["M9", 135.120, 148.944], ["M9", 135.120, 152.944], ["M9", 127.120, 140.944], ["M9", 127.120, 144.944], ["M9", 127.120, 148.944], ["M9", 127.120, 152.944], ["M9", 175.120, 14.992], ["M9", 175.120, 18.992], ["M9", 175.120, 22.992], ["M9", 175.120, 26.992], ["M9", 167.120, 14.992], ["M9", 167.120, 18.992], ["M9", 167.120, 22.992], ["M9", 167.120, 26.992], ["M9", 175.120, 98.960], ["M9", 175.120, 102.960], ["M9", 175.120, 106.960], ["M9", 175.120, 110.960], ["M9", 167.120, 98.960], ["M9", 167.120, 102.960], ["M9", 167.120, 106.960], ["M9", 167.120, 110.960], ["M9", 175.120, 182.928], ["M9", 175.120, 186.928], ["M9", 175.120, 190.928], ["M9", 175.120, 194.928], ["M9", 167.120, 182.928], ["M9", 167.120, 186.928], ["M9", 167.120, 190.928], ["M9", 167.120, 194.928], ["M9", 215.120, 56.976], ["M9", 215.120, 60.976], ["M9", 215.120, 64.976], ["M9", 215.120, 68.976], ["M9", 207.120, 56.976], ["M9", 207.120, 60.976], ["M9", 207.120, 64.976], ["M9", 207.120, 68.976], ["M9", 215.120, 140.944], ["M9", 215.120, 144.944], ["M9", 215.120, 148.944], ["M9", 215.120, 152.944], ["M9", 207.120, 140.944], ["M9", 207.120, 144.944], ["M9", 207.120, 148.944], ["M9", 207.120, 152.944], ["M9", 255.120, 14.992], ["M9", 255.120, 18.992], ["M9", 255.120, 22.992], ["M9", 255.120, 26.992], ["M9", 247.120, 14.992], ["M9", 247.120, 18.992], ["M9", 247.120, 22.992], ["M9", 247.120, 26.992], ["M9", 255.120, 98.960], ["M9", 255.120, 102.960], ["M9", 255.120, 106.960], ["M9", 255.120, 110.960], ["M9", 247.120, 98.960], ["M9", 247.120, 102.960], ["M9", 247.120, 106.960], ["M9", 247.120, 110.960], ["M9", 255.120, 182.928], ["M9", 255.120, 186.928], ["M9", 255.120, 190.928], ["M9", 255.120, 194.928], ["M9", 247.120, 182.928], ["M9", 247.120, 186.928], ["M9", 247.120, 190.928], ["M9", 247.120, 194.928], ["M9", 287.120, 56.976], ["M9", 287.120, 60.976], ["M9", 287.120, 64.976], ["M9", 287.120, 68.976], ["M9", 279.120, 56.976], ["M9", 279.120, 60.976], ["M9", 279.120, 64.976], ["M9", 279.120, 68.976], ["M9", 287.120, 140.944], ["M9", 287.120, 144.944], ["M9", 287.120, 148.944], ["M9", 287.120, 152.944], ["M9", 279.120, 140.944], ["M9", 279.120, 144.944], ["M9", 279.120, 148.944], ["M9", 279.120, 152.944], ["M9", 327.120, 14.992], ["M9", 327.120, 18.992], ["M9", 327.120, 22.992], ["M9", 327.120, 26.992], ["M9", 319.120, 14.992], ["M9", 319.120, 18.992], ["M9", 319.120, 22.992], ["M9", 319.120, 26.992], ["M9", 327.120, 98.960], ["M9", 327.120, 102.960], ["M9", 327.120, 106.960], ["M9", 327.120, 110.960], ["M9", 319.120, 98.960], ["M9", 319.120, 102.960], ["M9", 319.120, 106.960], ["M9", 319.120, 110.960], ["M9", 327.120, 182.928], ["M9", 327.120, 186.928], ["M9", 327.120, 190.928], ["M9", 327.120, 194.928], ["M9", 319.120, 182.928], ["M9", 319.120, 186.928], ["M9", 319.120, 190.928], ["M9", 319.120, 194.928], ["M9", 367.120, 56.976], ["M9", 367.120, 60.976], ["M9", 367.120, 64.976], ["M9", 367.120, 68.976], ["M9", 359.120, 56.976], ["M9", 359.120, 60.976], ["M9", 359.120, 64.976], ["M9", 359.120, 68.976], ["M9", 367.120, 140.944], ["M9", 367.120, 144.944], ["M9", 367.120, 148.944], ["M9", 367.120, 152.944], ["M9", 359.120, 140.944], ["M9", 359.120, 144.944], ["M9", 359.120, 148.944], ["M9", 359.120, 152.944], ["M9", 407.120, 14.992], ["M9", 407.120, 18.992], ["M9", 407.120, 22.992], ["M9", 407.120, 26.992], ["M9", 399.120, 14.992], ["M9", 399.120, 18.992], ["M9", 399.120, 22.992], ["M9", 399.120, 26.992], ["M9", 407.120, 98.960], ["M9", 407.120, 102.960], ["M9", 407.120, 106.960], ["M9", 407.120, 110.960], ["M9", 399.120, 98.960], ["M9", 399.120, 102.960], ["M9", 399.120, 106.960], ["M9", 399.120, 110.960], ["M9", 407.120, 182.928], ["M9", 407.120, 186.928], ["M9", 407.120, 190.928], ["M9", 407.120, 194.928], ["M9", 399.120, 182.928], ["M9", 399.120, 186.928], ["M9", 399.120, 190.928], ["M9", 399.120, 194.928]]
sources.VSS = [["M9", 27.120, 56.976], ["M9", 27.120, 60.976], ["M9", 27.120, 64.976], ["M9", 27.120, 68.976], ["M9", 19.120, 56.976], ["M9", 19.120, 60.976], ["M9", 19.120, 64.976], ["M9", 19.120, 68.976], ["M9", 11.120, 56.976], ["M9", 11.120, 60.976], ["M9", 11.120, 64.976], ["M9", 11.120, 68.976], ["M9", 27.120, 140.944], ["M9", 27.120, 144.944], ["M9", 27.120, 148.944], ["M9", 27.120, 152.944], ["M9", 19.120, 140.944], ["M9", 19.120, 144.944], ["M9", 19.120, 148.944], ["M9", 19.120, 152.944], ["M9", 11.120, 140.944], ["M9", 11.120, 144.944], ["M9", 11.120, 148.944], ["M9", 11.120, 152.944], ["M9", 59.120, 14.992], ["M9", 59.120, 18.992], ["M9", 59.120, 22.992], ["M9", 59.120, 26.992], ["M9", 51.120, 14.992], ["M9", 51.120, 18.992], ["M9", 51.120, 22.992], ["M9", 51.120, 26.992], ["M9", 59.120, 98.960], ["M9", 59.120, 102.960], ["M9", 59.120, 106.960], ["M9", 59.120, 110.960], ["M9", 51.120, 98.960], ["M9", 51.120, 102.960], ["M9", 51.120, 106.960], ["M9", 51.120, 110.960], ["M9", 59.120, 182.928], ["M9", 59.120, 186.928], ["M9", 59.120, 190.928], ["M9", 59.120, 194.928], ["M9", 51.120, 182.928], ["M9", 51.120, 186.928], ["M9", 51.120, 190.928], ["M9", 51.120, 194.928], ["M9", 99.120, 56.976], ["M9", 99.120, 60.976], ["M9", 99.120, 64.976], ["M9", 99.120, 68.976], ["M9", 91.120, 56.976], ["M9", 91.120, 60.976], ["M9", 91.120, 64.976], ["M9", 91.120, 68.976], ["M9", 99.120, 140.944], ["M9", 99.120, 144.944], ["M9", 99.120, 148.944], ["M9", 99.120, 152.944], ["M9", 91.120, 140.944], ["M9", 91.120, 144.944], ["M9", 91.120, 148.944], ["M9", 91.120, 152.944], ["M9", 139.120, 14.992], ["M9", 139.120, 18.992], ["M9", 139.120, 22.992], ["M9", 139.120, 26.992], ["M9", 131.120, 14.992], ["M9", 131.120, 18.992], ["M9", 131.120, 22.992], ["M9", 131.120, 26.992], ["M9", 139.120, 98.960], ["M9", 139.120, 102.960], ["M9", 139.120, 106.960], ["M9", 139.120, 110.960], ["M9", 131.120, 98.960], ["M9", 131.120, 102.960], ["M9", 131.120, 106.960], ["M9", 131.120, 110.960], ["M9", 139.120, 182.928], ["M9", 139.120, 186.928], ["M9", 139.120, 190.928], ["M9", 139.120, 194.928], ["M9", 131.120, 182.928], ["M9", 131.120, 186.928], ["M9", 131.120, 190.928], ["M9", 131.120, 194.928], ["M9", 179.120, 56.976], ["M9", 179.120, 60.976], ["M9", 179.120, 64.976], ["M9", 179.120, 68.976], ["M9", 171.120, 56.976], ["M9", 171.120, 60.976], ["M9", 171.120, 64.976], ["M9", 171.120, 68.976], ["M9", 163.120, 56.976], ["M9", 163.120, 60.976], ["M9", 163.120, 64.976], ["M9", 163.120, 68.976], ["M9", 179.120, 140.944], ["M9", 179.120, 144.944], ["M9", 179.120, 148.944], ["M9", 179.120, 152.944], ["M9", 171.120, 140.944], ["M9", 171.120, 144.944], ["M9", 171.120, 148.944], ["M9", 171.120, 152.944], ["M9", 163.120, 140.944], ["M9", 163.120, 144.944], ["M9", 163.120, 148.944], ["M9", 163.120, 152.944], ["M9", 211.120, 14.992], ["M9", 211.120, 18.992], ["M9", 211.120, 22.992], ["M9", 211.120, 26.992], ["M9", 203.120, 14.992], ["M9", 203.120, 18.992], ["M9", 203.120, 22.992], ["M9", 203.120, 26.992], ["M9", 211.120, 182.928], ["M9", 211.120, 186.928], ["M9", 211.120, 190.928], ["M9", 211.120, 194.928], ["M9", 203.120, 182.928], ["M9", 203.120, 186.928], ["M9", 203.120, 190.928], ["M9", 203.120, 194.928], ["M9", 251.120, 56.976], ["M9", 251.120, 60.976], ["M9", 251.120, 64.976], ["M9", 251.120, 68.976], ["M9", 243.120, 56.976], ["M9", 243.120, 60.976], ["M9", 243.120, 64.976], ["M9", 243.120, 68.976], ["M9", 251.120, 140.944], ["M9", 251.120, 144.944], ["M9", 251.120, 148.944], ["M9", 251.120, 152.944], ["M9", 243.120, 140.944], ["M9", 243.120, 144.944], ["M9", 243.120, 148.944], ["M9", 243.120, 152.944], ["M9", 291.120, 14.992], ["M9", 291.120, 18.992], ["M9", 291.120, 22.992], ["M9", 291.120, 26.992], ["M9", 283.120, 14.992], ["M9", 283.120, 18.992], ["M9", 283.120, 22.992], ["M9", 283.120, 26.992], ["M9", 291.120, 98.960], ["M9", 291.120, 102.960], ["M9", 291.120, 106.960], ["M9", 291.120, 110.960], ["M9", 283.120, 98.960], ["M9", 283.120, 102.960], ["M9", 283.120, 106.960], ["M9", 283.120, 110.960], ["M9", 291.120, 182.928], ["M9", 291.120, 186.928], ["M9", 291.120, 190.928], ["M9", 291.120, 194.928], ["M9", 283.120, 182.928], ["M9", 283.120, 186.928], ["M9", 283.120, 190.928], ["M9", 283.120, 194.928], ["M9", 331.120, 56.976], ["M9", 331.120, 60.976], ["M9", 331.120, 64.976], ["M9", 331.120, 68.976], ["M9", 323.120, 56.976], ["M9", 323.120, 60.976], ["M9", 323.120, 64.976], ["M9", 323.120, 68.976], ["M9", 331.120, 140.944], ["M9", 331.120, 144.944], ["M9", 331.120, 148.944], ["M9", 331.120, 152.944], ["M9", 323.120, 140.944], ["M9", 323.120, 144.944], ["M9", 323.120, 148.944], ["M9", 323.120, 152.944], ["M9", 371.120, 14.992], ["M9", 371.120, 18.992], ["M9", 371.120, 22.992], ["M9", 371.120, 26.992], ["M9", 363.120, 14.992], ["M9", 363.120, 18.992], ["M9", 363.120, 22.992], ["M9", 363.120, 26.992], ["M9", 355.120, 14.992], ["M9", 355.120, 18.992], ["M9", 355.120, 22.992], ["M9", 355.120, 26.992], ["M9", 371.120, 98.960], ["M9", 371.120, 102.960], ["M9", 371.120, 106.960], ["M9", 371.120, 110.960], ["M9", 363.120, 98.960], ["M9", 363.120, 102.960], ["M9", 363.120, 106.960], ["M9", 363.120, 110.960], ["M9", 355.120, 98.960], ["M9", 355.120, 102.960], ["M9", 355.120, 106.960], ["M9", 355.120, 110.960], ["M9", 371.120, 182.928], ["M9", 371.120, 186.928], ["M9", 371.120, 190.928], ["M9", 371.120, 194.928], ["M9", 363.120, 182.928], ["M9", 363.120, 186.928], ["M9", 363.120, 190.928], ["M9", 363.120, 194.928], ["M9", 355.120, 182.928], ["M9", 355.120, 186.928], ["M9", 355.120, 190.928], ["M9", 355.120, 194.928], ["M9", 403.120, 56.976], ["M9", 403.120, 60.976], ["M9", 403.120, 64.976], ["M9", 403.120, 68.976], ["M9", 395.120, 56.976], ["M9", 395.120, 60.976], ["M9", 395.120, 64.976], ["M9", 395.120, 68.976], ["M9", 403.120, 140.944], ["M9", 403.120, 144.944], ["M9", 403.120, 148.944], ["M9", 403.120, 152.944], ["M9", 395.120, 140.944], ["M9", 395.120, 144.944], ["M9", 395.120, 148.944], ["M9", 395.120, 152.944]]
sources.VDD_SENSOR = [["M9", 207.120, 98.960], ["M9", 207.120, 102.960], ["M9", 207.120, 106.960]]
