# two neighbouring west pins trade places
s/^west_data\[0\] /west_data[X] /
s/^west_data\[1\] /west_data[0] /
s/^west_data\[X\] /west_data[1] /
