"""Reference model of the Markdorf-SCT sumcheck block."""
