# the tree evened out after the macro leaves are hung on it
repair_clock_tree -max_skew 25
