# Router settings

# Hold the effort level, which the database does not keep, so that runs repeat
set_effort normal
