# Register gates as leaves of the clock tree

# The tree builder balances a leaf gate as it does a leaf buffer, and builds
# no subtree behind it.
set_cts_config -leaf_gates $register_gates
puts "cts: [llength $register_gates] gates marked as leaves of the tree"
