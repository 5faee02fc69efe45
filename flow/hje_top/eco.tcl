# Holds this level's later functional change, applied to the frozen database
