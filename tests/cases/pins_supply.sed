# the westmost VSS strap on M6
0,/^VSS  *M7 /s/^\(VSS  *\)M7 /\1M6 /
