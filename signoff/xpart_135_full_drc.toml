# Grade partition sign-off with the kit's full DRC deck
include = ["signoff/xpart_135.toml"]

# The kit's extra rules, set on explicitly
[decks]
extra_rules = true
