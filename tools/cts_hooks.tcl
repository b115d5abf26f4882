# The router's own options that the clock-tree stage passes to the tree builder

# The tree builder spends skew on timing unless a bound is given, so every tree gets one.
proc bounded_skew_options {max_skew} {
  return [list -max_skew $max_skew]
}
