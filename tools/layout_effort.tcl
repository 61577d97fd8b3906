# Effort of the layout tool's repairs after placement

# Work harder on the stages after placement, which take seconds to minutes here
set_effort high
