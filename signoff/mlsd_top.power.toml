# Bump feed points of the top's power grid, written by flow/pdn_top.tcl
[power]
sources.VDD = [["M9", 27.080, 14.560], ["M9", 27.080, 18.560], ["M9", 27.080, 22.560], ["M9", 27.080, 26.560], ["M9", 19.080, 14.560], ["M9", 19.080, 18.560], ["M9", 19.080, 22.560], ["M9", 19.080, 26.560], ["M9", 11.080, 14.560], ["M9", 11.080, 18.560], ["M9", 11.080, 22.560], ["M9", 11.080, 26.560], ["M9", 27.080, 96.800], ["M9", 27.080, 100.800], ["M9", 27.080, 104.800], ["M9", 27.080, 108.800], ["M9", 19.080, 96.800], ["M9", 19.080, 100.800], ["M9", 19.080, 104.800], ["M9", 19.080, 108.800], ["M9", 11.080, 96.800], ["M9", 11.080, 100.800], ["M9", 11.080, 104.800], ["M9", 11.080, 108.800], ["M9", 27.080, 179.040], ["M9", 27.080, 183.040], ["M9", 27.080, 187.040], ["M9", 27.080, 191.040], ["M9", 19.080, 179.040], ["M9", 19.080, 183.040], ["M9", 19.080, 187.040], ["M9", 19.080, 191.040], ["M9", 11.080, 179.040], ["M9", 11.080, 183.040], ["M9", 11.080, 187.040], ["M9", 11.080, 191.040], ["M9", 59.080, 55.680], ["M9", 59.080, 59.680], ["M9", 59.080, 63.680], ["M9", 59.080, 67.680], ["M9", 51.080, 55.680], ["M9", 51.080, 59.680], ["M9", 51.080, 63.680], ["M9", 51.080, 67.680], ["M9", 59.080, 137.920], ["M9", 59.080, 141.920], ["M9", 59.080, 145.920], ["M9", 59.080, 149.920], ["M9", 51.080, 137.920], ["M9", 51.080, 141.920], ["M9", 51.080, 145.920], ["M9", 51.080, 149.920], ["M9", 99.080, 14.560], ["M9", 99.080, 18.560], ["M9", 99.080, 22.560], ["M9", 99.080, 26.560], ["M9", 91.080, 14.560], ["M9", 91.080, 18.560], ["M9", 91.080, 22.560], ["M9", 91.080, 26.560], ["M9", 99.080, 96.800], ["M9", 99.080, 100.800], ["M9", 99.080, 104.800], ["M9", 99.080, 108.800], ["M9", 91.080, 96.800], ["M9", 91.080, 100.800], ["M9", 91.080, 104.800], ["M9", 91.080, 108.800], ["M9", 99.080, 179.040], ["M9", 99.080, 183.040], ["M9", 99.080, 187.040], ["M9", 99.080, 191.040], ["M9", 91.080, 179.040], ["M9", 91.080, 183.040], ["M9", 91.080, 187.040], ["M9", 91.080, 191.040], ["M9", 139.080, 55.680], ["M9", 139.080, 59.680], ["M9", 139.080, 63.680], ["M9", 139.080, 67.680], ["M9", 131.080, 55.680], ["M9", 131.080, 59.680], ["M9", 131.080, 63.680], ["M9", 131.080, 67.680], ["M9", 123.080, 55.680], ["M9", 123.080, 59.680], ["M9", 123.080, 63.680], ["M9", 123.080, 67.680], ["M9", 139.080, 137.920], ["M9", 139.080, 141.920], ["M9", 139.080, 145.920], ["M9", 139.080, 149.920], ["M9", 131.080, 137.920], ["M9", 131.080, 141.920], ["M9", 131.080, 145.920], ["M9", 131.080, 149.920], ["M9", 123.080, 137.920], ["M9", 123.080, 141.920], ["M9", 123.080, 145.920], ["M9", 123.080, 149.920], ["M9", 171.080, 14.560], ["M9", 171.080, 18.560], ["M9", 171.080, 22.560], ["M9", 171.080, 26.560], ["M9", 163.080, 14.560], ["M9", 163.080, 18.560], ["M9", 163.080, 22.560], ["M9", 163.080, 26.560], ["M9", 171.080, 96.800], ["M9", 171.080, 100.800], ["M9", 171.080, 104.800], ["M9", 171.080, 108.800], ["M9", 163.080, 96.800], ["M9", 163.080, 100.800], ["M9", 163.080, 104.800], ["M9", 163.080, 108.800], ["M9", 171.080, 179.040], ["M9", 171.080, 183.040], ["M9", 171.080, 187.040], ["M9", 171.080, 191.040], ["M9", 163.080, 179.040], ["M9", 163.080, 183.040], ["M9", 163.080, 187.040], ["M9", 163.080, 191.040], ["M9", 211.080, 55.680], ["M9", 211.080, 59.680], ["M9", 211.080, 63.680], ["M9", 211.080, 67.680], ["M9", 203.080, 55.680], ["M9", 203.080, 59.680], ["M9", 203.080, 63.680], ["M9", 203.080, 67.680], ["M9", 211.080, 137.920], ["M9", 211.080, 141.920], ["M9", 211.080, 145.920], ["M9", 211.080, 149.920], ["M9", 203.080, 137.920], ["M9", 203.080, 141.920], ["M9", 203.080, 145.920], ["M9", 203.080, 149.920], ["M9", 251.080, 14.560], ["M9", 251.080, 18.560], ["M9", 251.080, 22.560], ["M9", 251.080, 26.560], ["M9", 243.080, 14.560], ["M9", 243.080, 18.560], ["M9", 243.080, 22.560], ["M9", 243.080, 26.560], ["M9", 235.080, 14.560], ["M9", 235.080, 18.560], ["M9", 235.080, 22.560], ["M9", 235.080, 26.560], ["M9", 251.080, 96.800], ["M9", 251.080, 100.800], ["M9", 251.080, 104.800], ["M9", 251.080, 108.800], ["M9", 243.080, 96.800], ["M9", 243.080, 100.800], ["M9", 243.080, 104.800], ["M9", 243.080, 108.800], ["M9", 235.080, 96.800], ["M9", 235.080, 100.800], ["M9", 235.080, 104.800], ["M9", 235.080, 108.800], ["M9", 251.080, 179.040], ["M9", 251.080, 183.040], ["M9", 251.080, 187.040], ["M9", 251.080, 191.040], ["M9", 243.080, 179.040], ["M9", 243.080, 183.040], ["M9", 243.080, 187.040], ["M9", 243.080, 191.040], ["M9", 235.080, 179.040], ["M9", 235.080, 183.040], ["M9", 235.080, 187.040], ["M9", 235.080, 191.040], ["M9", 283.080, 55.680], ["M9", 283.080, 59.680], ["M9", 283.080, 63.680], ["M9", 283.080, 67.680], ["M9", 275.080, 55.680], ["M9", 275.080, 59.680], ["M9", 275.080, 63.680], ["M9", 275.080, 67.680], ["M9", 283.080, 137.920], ["M9", 283.080, 141.920], ["M9", 283.080, 145.920], ["M9", 283.080, 149.920], ["M9", 275.080, 137.920], ["M9", 275.080, 141.920], ["M9", 275.080, 145.920], ["M9", 275.080, 149.920], ["M9", 323.080, 14.560], ["M9", 323.080, 18.560], ["M9", 323.080, 22.560], ["M9", 323.080, 26.560], ["M9", 315.080, 14.560], ["M9", 315.080, 18.560], ["M9", 315.080, 22.560], ["M9", 315.080, 26.560], ["M9", 323.080, 96.800], ["M9", 323.080, 100.800], ["M9", 323.080, 104.800], ["M9", 323.080, 108.800], ["M9", 315.080, 96.800], ["M9", 315.080, 100.800], ["M9", 315.080, 104.800], ["M9", 315.080, 108.800], ["M9", 323.080, 179.040], ["M9", 323.080, 183.040], ["M9", 323.080, 187.040], ["M9", 323.080, 191.040], ["M9", 315.080, 179.040], ["M9", 315.080, 183.040], ["M9", 315.080, 187.040], ["M9", 315.080, 191.040], ["M9", 363.080, 55.680], ["M9", 363.080, 59.680], ["M9", 363.080, 63.680], ["M9", 363.080, 67.680], ["M9", 355.080, 55.680], ["M9", 355.080, 59.680], ["M9", 355.080, 63.680], ["M9", 355.080, 67.680], ["M9", 347.080, 55.680], ["M9", 347.080, 59.680], ["M9", 347.080, 63.680], ["M9", 347.080, 67.680], ["M9", 363.080, 137.920], ["M9", 363.080, 141.920], ["M9", 363.080, 145.920], ["M9", 363.080, 149.920], ["M9", 355.080, 137.920], ["M9", 355.080, 141.920], ["M9", 355.080, 145.920], ["M9", 355.080, 149.920], ["M9", 347.080, 137.920], ["M9", 347.080, 141.920], ["M9", 347.080, 145.920], ["M9", 347.080, 149.920], ["M9", 395.080, 14.560], ["M9", 395.080, 18.560], ["M9", 395.080, 22.560], ["M9", 395.080, 26.560], ["M9", 387.080, 14.560], ["M9", 387.080, 18.560], ["M9", 387.080, 22.560], ["M9", 387.080, 26.560], ["M9", 395.080, 96.800], ["M9", 395.080, 100.800], ["M9", 395.080, 104.800], ["M9", 395.080, 108.800], ["M9", 387.080, 96.800], ["M9", 387.080, 100.800], ["M9", 387.080, 104.800], ["M9", 387.080, 108.800], ["M9", 395.080, 179.040], ["M9", 395.080, 183.040], ["M9", 395.080, 187.040], ["M9", 395.080, 191.040], ["M9", 387.080, 179.040], ["M9", 387.080, 183.040], ["M9", 387.080, 187.040], ["M9", 387.080, 191.040]]
sources.VSS = [["M9", 23.080, 55.680], ["M9", 23.080, 59.680], ["M9", 23.080, 63.680], ["M9", 23.080, 67.680], ["M9", 15.080, 55.680], ["M9", 15.080, 59.680], ["M9", 15.080, 63.680], ["M9", 15.080, 67.680], ["M9", 23.080, 137.920], ["M9", 23.080, 141.920], ["M9", 23.080, 145.920], ["M9", 23.080, 149.920], ["M9", 15.080, 137.920], ["M9", 15.080, 141.920], ["M9", 15.080, 145.920], ["M9", 15.080, 149.920], ["M9", 63.080, 14.560], ["M9", 63.080, 18.560], ["M9", 63.080, 22.560], ["M9", 63.080, 26.560], ["M9", 55.080, 14.560], ["M9", 55.080, 18.560], ["M9", 55.080, 22.560], ["M9", 55.080, 26.560], ["M9", 63.080, 96.800], ["M9", 63.080, 100.800], ["M9", 63.080, 104.800], ["M9", 63.080, 108.800], ["M9", 55.080, 96.800], ["M9", 55.080, 100.800], ["M9", 55.080, 104.800], ["M9", 55.080, 108.800], ["M9", 63.080, 179.040], ["M9", 63.080, 183.040], ["M9", 63.080, 187.040], ["M9", 63.080, 191.040], ["M9", 55.080, 179.040], ["M9", 55.080, 183.040], ["M9", 55.080, 187.040], ["M9", 55.080, 191.040], ["M9", 95.080, 55.680], ["M9", 95.080, 59.680], ["M9", 95.080, 63.680], ["M9", 95.080, 67.680], ["M9", 87.080, 55.680], ["M9", 87.080, 59.680], ["M9", 87.080, 63.680], ["M9", 87.080, 67.680], ["M9", 95.080, 137.920], ["M9", 95.080, 141.920], ["M9", 95.080, 145.920], ["M9", 95.080, 149.920], ["M9", 87.080, 137.920], ["M9", 87.080, 141.920], ["M9", 87.080, 145.920], ["M9", 87.080, 149.920], ["M9", 135.080, 14.560], ["M9", 135.080, 18.560], ["M9", 135.080, 22.560], ["M9", 135.080, 26.560], ["M9", 127.080, 14.560], ["M9", 127.080, 18.560], ["M9", 127.080, 22.560], ["M9", 127.080, 26.560], ["M9", 135.080, 96.800], ["M9", 135.080, 100.800], ["M9", 135.080, 104.800], ["M9", 135.080, 108.800], ["M9", 127.080, 96.800], ["M9", 127.080, 100.800], ["M9", 127.080, 104.800], ["M9", 127.080, 108.800], ["M9", 135.080, 179.040], ["M9", 135.080, 183.040], ["M9", 135.080, 187.040], ["M9", 135.080, 191.040], ["M9", 127.080, 179.040], ["M9", 127.080, 183.040], ["M9", 127.080, 187.040], ["M9", 127.080, 191.040], ["M9", 175.080, 55.680], ["M9", 175.080, 59.680], ["M9", 175.080, 63.680], ["M9", 175.080, 67.680], ["M9", 167.080, 55.680], ["M9", 167.080, 59.680], ["M9", 167.080, 63.680], ["M9", 167.080, 67.680], ["M9", 175.080, 137.920], ["M9", 175.080, 141.920], ["M9", 175.080, 145.920], ["M9", 175.080, 149.920], ["M9", 167.080, 137.920], ["M9", 167.080, 141.920], ["M9", 167.080, 145.920], ["M9", 167.080, 149.920], ["M9", 207.080, 14.560], ["M9", 207.080, 18.560], ["M9", 207.080, 22.560], ["M9", 207.080, 26.560], ["M9", 199.080, 14.560], ["M9", 199.080, 18.560], ["M9", 199.080, 22.560], ["M9", 199.080, 26.560], ["M9", 207.080, 179.040], ["M9", 207.080, 183.040], ["M9", 207.080, 187.040], ["M9", 207.080, 191.040], ["M9", 199.080, 179.040], ["M9", 199.080, 183.040], ["M9", 199.080, 187.040], ["M9", 199.080, 191.040], ["M9", 247.080, 55.680], ["M9", 247.080, 59.680], ["M9", 247.080, 63.680], ["M9", 247.080, 67.680], ["M9", 239.080, 55.680], ["M9", 239.080, 59.680], ["M9", 239.080, 63.680], ["M9", 239.080, 67.680], ["M9", 247.080, 137.920], ["M9", 247.080, 141.920], ["M9", 247.080, 145.920], ["M9", 247.080, 149.920], ["M9", 239.080, 137.920], ["M9", 239.080, 141.920], ["M9", 239.080, 145.920], ["M9", 239.080, 149.920], ["M9", 287.080, 14.560], ["M9", 287.080, 18.560], ["M9", 287.080, 22.560], ["M9", 287.080, 26.560], ["M9", 279.080, 14.560], ["M9", 279.080, 18.560], ["M9", 279.080, 22.560], ["M9", 279.080, 26.560], ["M9", 287.080, 96.800], ["M9", 287.080, 100.800], ["M9", 287.080, 104.800], ["M9", 287.080, 108.800], ["M9", 279.080, 96.800], ["M9", 279.080, 100.800], ["M9", 279.080, 104.800], ["M9", 279.080, 108.800], ["M9", 287.080, 179.040], ["M9", 287.080, 183.040], ["M9", 287.080, 187.040], ["M9", 287.080, 191.040], ["M9", 279.080, 179.040], ["M9", 279.080, 183.040], ["M9", 279.080, 187.040], ["M9", 279.080, 191.040], ["M9", 319.080, 55.680], ["M9", 319.080, 59.680], ["M9", 319.080, 63.680], ["M9", 319.080, 67.680], ["M9", 311.080, 55.680], ["M9", 311.080, 59.680], ["M9", 311.080, 63.680], ["M9", 311.080, 67.680], ["M9", 319.080, 137.920], ["M9", 319.080, 141.920], ["M9", 319.080, 145.920], ["M9", 319.080, 149.920], ["M9", 311.080, 137.920], ["M9", 311.080, 141.920], ["M9", 311.080, 145.920], ["M9", 311.080, 149.920], ["M9", 359.080, 14.560], ["M9", 359.080, 18.560], ["M9", 359.080, 22.560], ["M9", 359.080, 26.560], ["M9", 351.080, 14.560], ["M9", 351.080, 18.560], ["M9", 351.080, 22.560], ["M9", 351.080, 26.560], ["M9", 359.080, 96.800], ["M9", 359.080, 100.800], ["M9", 359.080, 104.800], ["M9", 359.080, 108.800], ["M9", 351.080, 96.800], ["M9", 351.080, 100.800], ["M9", 351.080, 104.800], ["M9", 351.080, 108.800], ["M9", 359.080, 179.040], ["M9", 359.080, 183.040], ["M9", 359.080, 187.040], ["M9", 359.080, 191.040], ["M9", 351.080, 179.040], ["M9", 351.080, 183.040], ["M9", 351.080, 187.040], ["M9", 351.080, 191.040], ["M9", 399.080, 55.680], ["M9", 399.080, 59.680], ["M9", 399.080, 63.680], ["M9", 399.080, 67.680], ["M9", 391.080, 55.680], ["M9", 391.080, 59.680], ["M9", 391.080, 63.680], ["M9", 391.080, 67.680], ["M9", 399.080, 137.920], ["M9", 399.080, 141.920], ["M9", 399.080, 145.920], ["M9", 399.080, 149.920], ["M9", 391.080, 137.920], ["M9", 391.080, 141.920], ["M9", 391.080, 145.920], ["M9", 391.080, 149.920]]
sources.VDD_SENSOR = [["M9", 203.080, 100.800], ["M9", 203.080, 104.800]]
