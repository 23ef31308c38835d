# Except list of the frozen check, which make eco writes with eco/frozen_except.py
# from the ECO stage's record. This committed copy is empty, because no ECO
# database has passed sign-off yet.

[frozen]
except = [
]
