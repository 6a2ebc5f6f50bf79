"""Reference model of the Snowfall-MXU cluster."""
