proc json_string { text } {
  set text [string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]
  return "\"$text\""
}

proc json_name { object } {
  if { $object == "NULL" || $object == "" } {
    return null
  }
  return [json_string [$object getName]]
}

proc json_rect { box } {
  return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

proc json_bool { value } {
  return [expr { $value ? "true" : "false" }]
}

proc json_object { pairs } {
  set fields {}
  foreach { key value } $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "\{[join $fields {, }]\}"
}

proc json_array { items } {
  return "\[[join $items {, }]\]"
}
