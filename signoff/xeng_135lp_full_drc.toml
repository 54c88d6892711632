# Low-power grade top sign-off with the kit's full DRC deck
include = ["signoff/xeng_135lp.toml"]

# The kit's extra rules, set on explicitly
[decks]
extra_rules = true
