# The input register of in_data[5] moved 31 um in from the west edge
s/^\(    - u_in_if\.data_q\\\[5\\\]\$_[A-Z0-9_]* [A-Za-z0-9_]* + [A-Z]* ( \)[0-9]* /\131000 /
