"""Reference model of the mdet detector and the generator of its test cases."""
