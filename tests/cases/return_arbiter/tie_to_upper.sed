# A stored tag ties with an announce tag in favour of the upper slice
s/(j < i) ? stored_le\[8\*j +: 8\] : stored_lt\[8\*j +: 8\]/(j < i) ? stored_lt[8*j +: 8] : stored_le[8*j +: 8]/
