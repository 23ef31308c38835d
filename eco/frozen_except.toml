# Except list of the frozen check, which make eco writes with eco/frozen_except.py
# from the ECO stage's record, for a sign-off of an ECO database. This
# committed copy is empty, and signoff/spinebill_rast_eco1.toml does not
# include it, because release 1.2 is laid out by a new run of the flow.

[frozen]
except = [
]
