# ============================================================================
# four_tables.s
# One lookup on each of the four tables
# ============================================================================

# Nothing but the lookups, so that the request credit loop sets the rate.
# The bench checks the four reply words in every output header.

start:
        lookup  12, 0, 0
        lookup  13, 1, 1
        lookup  14, 2, 2
        lookup  15, 3, 3
        done
