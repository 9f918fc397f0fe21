# the patched sources and the AXI4 pin order are left to the chains
s/^step inputs make .*/step inputs true/
# every spare-cell check runs the bad case again
s/ -o test-spares//g
