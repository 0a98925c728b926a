# east_valid on M5 instead of M6
s/^\(east_valid  *out  *east  *\)M6/\1M5/
