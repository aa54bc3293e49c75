# Sign-off settings of the base revision of ddm (118.668 MHz) alone, included by
# signoff/ddm.toml as signoff/$variant.toml. The base is the start of the ECO and is
# judged by the common settings of signoff/ddm.toml; it has none of its own.
