# reset_xcheck_unreset.sed : drops the reset of the request-register valid
0,/held_valid <= 1'b0;/s//held_valid <= held_valid;/
