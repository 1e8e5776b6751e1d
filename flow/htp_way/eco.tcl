# The partition has no ECO open. A round is a script on the routed database, with its own sign-off
# configuration, and goes here.
