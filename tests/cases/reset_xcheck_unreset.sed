# reset_xcheck_unreset.sed : drops the reset of the request-queue view at the port
0,/queued <= 3'd0;/s//queued <= queued;/
