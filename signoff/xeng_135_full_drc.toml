# Grade top sign-off with the kit's full DRC deck
include = ["signoff/xeng_135.toml"]

# The kit's extra rules, set on explicitly
[decks]
extra_rules = true
