# Base revision

# The base interface carries the end-of-packet bits for the final revision's limit rule
[[allow]]
what = "unread_input"
names = ["in_eop"]
reason = "only the limit rule of the final revision reads the end-of-packet bit"
