# Cells of release 1.0 that eco1 removes or moves on purpose, named as the
# frozen check prints them. The list comes from the layout script's run, and
# a name that matches no change fails the check.
[frozen]
except = []
